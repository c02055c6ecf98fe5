// =============================================================================
// config_bridge_unit_tb.sv - configuration crossing under writes and resets
// =============================================================================

module config_bridge_unit_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import are_pkg::*;

  localparam int HCLK_PERIOD      = 2000;
  localparam int CLK_PERIOD       = 640;
  localparam int CORE_RESET_MIN   = 16;
  localparam int FABRIC_RESET_MIN = 8;
  localparam int QUIET_CYCLES     = 200;
  localparam int SETTLE_CYCLES    = 30;
  localparam int WRITE_TIMEOUT    = 1000;
  localparam int REPORT_LIMIT     = 20;
  localparam int DEFAULT_SEED     = 20261;
  localparam int WRITE_OFFSETS    = 9;
  localparam int RANDOM_RUNS      = 30;
  localparam int RANDOM_CYCLES    = 2500;

  localparam int REG_CONTROL        = 0;
  localparam int REG_TILE_START     = 1;
  localparam int REG_THRESHOLD_INIT = 2;
  localparam int REG_TARGET_COUNT   = 3;
  localparam int REG_ESTIMATOR      = 4;
  localparam int REG_PAIR_CAP       = 5;
  localparam int REG_RANK           = 6;

  typedef struct packed {
    logic [7:0]           rank;
    logic [5:0]           pair_cap;
    logic [7:0]           hist_base;
    logic [3:0]           lower_window;
    logic [2:0]           smooth_shift;
    logic [14:0]          target_count;
    logic [14:0]          threshold_init;
    logic [TILE_BITS-1:0] tile_start;
  } fields_t;

  localparam fields_t RESET_FIELDS = fields_t'({RANK_RESET, PAIR_CAP_RESET, HIST_BASE_RESET,
                                                LOWER_WINDOW_RESET, SMOOTH_SHIFT_RESET,
                                                TARGET_COUNT_RESET, THRESHOLD_INIT_RESET,
                                                {TILE_BITS{1'b0}}});

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic hclk       = 1'b0;
  logic clk        = 1'b0;
  logic fabric_rst = 1'b1;
  logic core_rst   = 1'b1;
  int   clk_step   = 0;
  int   seed;
  logic verbose;
  int   errors     = 0;
  int   scenarios  = 0;
  string scenario  = "power-up";

  task automatic drive_hclk();
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = !hclk;
    end
  endtask

  // A phase step stretches one low phase of clk
  task automatic drive_clk();
    forever begin
      #(CLK_PERIOD / 2);
      clk = !clk;
      if (!clk && (clk_step != 0)) begin
        #(clk_step);
        clk_step = 0;
      end
    end
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("%0t ps, %s: %s", $time, scenario, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  fields_t              fabric_fields;
  logic                 config_write   = 1'b0;
  logic [1:0]           config_command = 2'b00;
  logic                 config_write_done;

  logic                 fabric_core_ready;
  logic                 fabric_started;
  logic                 fabric_core_reset_seen;
  logic [SLICES-1:0]    fabric_stale_drop;
  logic                 fabric_tlast_error;
  logic [TILE_BITS-1:0] fabric_current_tile;
  logic [14:0]          fabric_current_threshold;
  logic [3*TILE_BITS-1:0] fabric_peer_tile;
  logic [PEERS-1:0]     fabric_peer_seen;

  logic [TILE_BITS-1:0] core_tile_start;
  logic [14:0]          core_threshold_init;
  logic [14:0]          core_target_count;
  logic [2:0]           core_smooth_shift;
  logic [3:0]           core_lower_window;
  logic [7:0]           core_hist_base;
  logic [5:0]           core_pair_cap;
  logic [7:0]           core_rank;
  logic                 core_tile_load_command;
  logic                 core_clear_status;

  logic                 core_core_ready        = 1'b0;
  logic                 core_started           = 1'b0;
  logic                 core_core_reset_seen   = 1'b0;
  logic [SLICES-1:0]    core_stale_drop        = '0;
  logic                 core_tlast_error       = 1'b0;
  logic [TILE_BITS-1:0] core_current_tile      = '0;
  logic [14:0]          core_current_threshold = '0;
  logic [3*TILE_BITS-1:0] core_peer_tile       = '0;
  logic [PEERS-1:0]     core_peer_seen         = '0;

  fields_t              core_fields;

  assign core_fields = {core_rank, core_pair_cap, core_hist_base, core_lower_window,
                        core_smooth_shift, core_target_count, core_threshold_init,
                        core_tile_start};

  config_bridge u_dut (
    .hclk                     (hclk),
    .fabric_rst               (fabric_rst),
    .clk                      (clk),
    .core_rst                 (core_rst),
    .fabric_tile_start        (fabric_fields.tile_start),
    .fabric_threshold_init    (fabric_fields.threshold_init),
    .fabric_target_count      (fabric_fields.target_count),
    .fabric_smooth_shift      (fabric_fields.smooth_shift),
    .fabric_lower_window      (fabric_fields.lower_window),
    .fabric_hist_base         (fabric_fields.hist_base),
    .fabric_pair_cap          (fabric_fields.pair_cap),
    .fabric_rank              (fabric_fields.rank),
    .config_write             (config_write),
    .config_command           (config_command),
    .config_write_done        (config_write_done),
    .fabric_core_ready        (fabric_core_ready),
    .fabric_started           (fabric_started),
    .fabric_core_reset_seen   (fabric_core_reset_seen),
    .fabric_stale_drop        (fabric_stale_drop),
    .fabric_tlast_error       (fabric_tlast_error),
    .fabric_current_tile      (fabric_current_tile),
    .fabric_current_threshold (fabric_current_threshold),
    .fabric_peer_tile         (fabric_peer_tile),
    .fabric_peer_seen         (fabric_peer_seen),
    .core_tile_start          (core_tile_start),
    .core_threshold_init      (core_threshold_init),
    .core_target_count        (core_target_count),
    .core_smooth_shift        (core_smooth_shift),
    .core_lower_window        (core_lower_window),
    .core_hist_base           (core_hist_base),
    .core_pair_cap            (core_pair_cap),
    .core_rank                (core_rank),
    .core_tile_load_command   (core_tile_load_command),
    .core_clear_status        (core_clear_status),
    .core_core_ready          (core_core_ready),
    .core_started             (core_started),
    .core_core_reset_seen     (core_core_reset_seen),
    .core_stale_drop          (core_stale_drop),
    .core_tlast_error         (core_tlast_error),
    .core_current_tile        (core_current_tile),
    .core_current_threshold   (core_current_threshold),
    .core_peer_tile           (core_peer_tile),
    .core_peer_seen           (core_peer_seen)
  );

  // ---------------------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------------------
  logic        write_request = 1'b0;
  int          request_register;
  logic [31:0] request_value;

  logic        write_held  = 1'b0;
  logic        write_reset = 1'b0;
  fields_t     write_fields;
  logic [1:0]  write_command;
  time         write_time;
  int          write_edges;
  int          free_edges  = 0;
  int          done_gap    = 0;

  logic        command_open    = 1'b0;
  int          command_actions = 0;
  int          command_total   = 0;

  fields_t     capture_fields;
  logic [1:0]  capture_command;
  logic        capture_reload;
  time         capture_time = 0;

  time         last_reset_end = 0;
  logic        status_frozen  = 1'b0;

  int writes          = 0;
  int writes_done     = 0;
  int writes_reset    = 0;
  int core_resets     = 0;
  int fabric_resets   = 0;
  int captures        = 0;
  int reset_captures  = 0;
  int most_captures   = 0;
  int commands        = 0;
  int commands_again  = 0;
  int reloads         = 0;

  function automatic string field_text(fields_t fields);
    return $sformatf("tile %05h threshold %04h target %04h shift %0d window %0d hist %02h cap %0d rank %02h",
                     fields.tile_start, fields.threshold_init, fields.target_count,
                     fields.smooth_shift, fields.lower_window, fields.hist_base,
                     fields.pair_cap, fields.rank);
  endfunction

  function automatic fields_t written_fields(fields_t fields, int register, logic [31:0] value);
    fields_t result;

    result = fields;
    case (register)
      REG_TILE_START: begin
        result.tile_start = value[TILE_BITS-1:0];
      end
      REG_THRESHOLD_INIT: begin
        result.threshold_init = value[14:0];
      end
      REG_TARGET_COUNT: begin
        result.target_count = value[14:0];
      end
      REG_ESTIMATOR: begin
        result.smooth_shift = value[2:0];
        result.lower_window = value[11:8];
        result.hist_base    = value[23:16];
      end
      REG_PAIR_CAP: begin
        result.pair_cap = value[5:0];
      end
      REG_RANK: begin
        result.rank = {value[25:24], value[17:16], value[9:8], value[1:0]};
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Register file side
  // ---------------------------------------------------------------------------
  // A write takes effect in the fields and raises config_write at one edge,
  // and is held until config_write_done or a fabric reset. The next write
  // comes at the earliest two edges after the done or the reset's end, as
  // from the AHB-Lite data phase of the register file.
  task automatic start_write();
    fields_t next;

    next = written_fields(fabric_fields, request_register, request_value);
    fabric_fields  <= next;
    config_write   <= 1'b1;
    config_command <= (request_register == REG_CONTROL) ? request_value[1:0] : 2'b00;

    write_fields    = next;
    write_command   = (request_register == REG_CONTROL) ? request_value[1:0] : 2'b00;
    write_time      = $time;
    write_edges     = 0;
    write_held      = 1'b1;
    command_open    = (write_command != 2'b00);
    command_actions = 0;
    command_total   = 0;
    write_request   = 1'b0;
    writes++;
  endtask

  task automatic finish_write();
    if (!write_held) begin
      fail("config_write_done with no write held");
    end else if (capture_time <= write_time) begin
      fail($sformatf("write of %s, command %0d done before the core took it", field_text(write_fields),
                     write_command));
    end else if ((capture_fields !== write_fields) || (capture_command !== write_command) || capture_reload) begin
      fail($sformatf("write of %s, command %0d done, the core last took %s, command %0d%s",
                     field_text(write_fields), write_command, field_text(capture_fields),
                     capture_command, capture_reload ? " as its reload" : ""));
    end

    write_held   = 1'b0;
    command_open = 1'b0;
    done_gap     = 0;
    writes_done++;
  endtask

  always @(posedge hclk) begin
    config_write   <= 1'b0;
    config_command <= 2'b00;
    done_gap++;

    if (config_write_done === 1'b1) begin
      finish_write();
    end

    if (fabric_rst) begin
      fabric_fields <= RESET_FIELDS;
      free_edges = 0;
      if (write_held) begin
        write_held  = 1'b0;
        write_reset = 1'b1;
        writes_reset++;
      end
    end else begin
      free_edges++;

      // A command in flight may act until the fabric reset ends
      if (write_reset) begin
        write_reset  = 1'b0;
        command_open = 1'b0;
      end

      if (write_held) begin
        write_edges++;
        if (write_edges > WRITE_TIMEOUT) begin
          fail($sformatf("write of %s, command %0d held for %0d hclk cycles", field_text(write_fields),
                         write_command, WRITE_TIMEOUT));
          write_held   = 1'b0;
          command_open = 1'b0;
        end
      end

      if (write_request && !write_held && (free_edges >= 2) && (done_gap >= 2)) begin
        start_write();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  // At each clk edge the registers show what the previous edge loaded, so a
  // capture is judged one edge after it happened, with the reset levels that
  // the previous edge saw.
  logic monitor_on        = 1'b0;
  logic seen_before;
  logic core_rst_before;
  logic fabric_rst_before = 1'b0;
  time  edge_before;
  logic reload_expected   = 1'b1;
  int   fabric_captures   = 0;
  time  fabric_reset_time;

  task automatic close_count();
    if (fabric_captures > 1) begin
      fail($sformatf("the core took %0d transfers during the fabric reset from %0t ps",
                     fabric_captures, fabric_reset_time));
    end
    fabric_captures = 0;
  endtask

  task automatic take_capture();
    fields_t    fields;
    logic [1:0] command;

    fields  = core_fields;
    command = {core_clear_status, core_tile_load_command};
    captures++;

    if ($isunknown(fields) || $isunknown(command)) begin
      fail($sformatf("capture with unknown bits: %s, command %b", field_text(fields), command));
    end

    // Captures during one fabric reset
    if (fabric_rst_before) begin
      fabric_captures++;
      reset_captures++;
      if (fabric_captures > most_captures) begin
        most_captures = fabric_captures;
      end
    end

    // Reload after a core reset
    capture_reload = reload_expected;
    if (reload_expected) begin
      reloads++;
      reload_expected = 1'b0;
      if (command != 2'b00) begin
        fail($sformatf("command %0d from the reload after a core reset", command));
      end
    end

    // Command of the write held
    if (command != 2'b00) begin
      commands++;
      if (!command_open) begin
        fail($sformatf("command %0d with no command write held, fields %s", command, field_text(fields)));
      end else if ((command !== write_command) || (fields !== write_fields)) begin
        fail($sformatf("command %0d with %s, the write held has command %0d with %s", command,
                       field_text(fields), write_command, field_text(write_fields)));
      end else begin
        command_actions++;
        command_total++;
        if (command_actions > 1) begin
          fail($sformatf("command %0d acted %0d times for one write", command, command_actions));
        end
        if (command_total > 1) begin
          commands_again++;
        end
      end
    end

    capture_fields  = fields;
    capture_command = command;
    capture_time    = edge_before;
  endtask

  always @(posedge clk) begin
    if (monitor_on && !core_rst_before) begin
      if (u_dut.config_seen_q !== seen_before) begin
        take_capture();
      end else if ((core_tile_load_command !== 1'b0) || (core_clear_status !== 1'b0)) begin
        fail($sformatf("command %b%b with no capture", core_clear_status, core_tile_load_command));
      end
    end

    // The count starts again at each fabric reset and each core reset
    if (fabric_rst && !fabric_rst_before) begin
      close_count();
      fabric_reset_time = $time;
    end
    if (!fabric_rst && fabric_rst_before) begin
      close_count();
    end
    if (core_rst) begin
      close_count();
      reload_expected = 1'b1;
      command_actions = 0;
    end

    seen_before       = u_dut.config_seen_q;
    core_rst_before   = core_rst;
    fabric_rst_before = fabric_rst;
    edge_before       = $time;
    monitor_on        = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Core status
  // ---------------------------------------------------------------------------
  task automatic drive_status();
    forever begin
      @(posedge clk);
      if (!status_frozen && ($urandom_range(0, 7) == 0)) begin
        core_core_ready        <= 1'($urandom());
        core_started           <= 1'($urandom());
        core_core_reset_seen   <= 1'($urandom());
        core_stale_drop        <= SLICES'($urandom());
        core_tlast_error       <= 1'($urandom());
        core_current_tile      <= TILE_BITS'($urandom());
        core_current_threshold <= 15'($urandom());
        core_peer_tile         <= {TILE_BITS'($urandom()), TILE_BITS'($urandom()), TILE_BITS'($urandom())};
        core_peer_seen         <= PEERS'($urandom());
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic wait_until(longint target);
    if (target > longint'($time)) begin
      #(target - longint'($time));
    end
  endtask

  // Called at an edge of the reset's clock
  task automatic hold_core_reset(int cycles);
    core_rst <= 1'b1;
    core_resets++;
    repeat (cycles) @(posedge clk);
    core_rst <= 1'b0;
    last_reset_end = $time;
  endtask

  task automatic hold_fabric_reset(int cycles);
    fabric_rst <= 1'b1;
    fabric_resets++;
    repeat (cycles) @(posedge hclk);
    fabric_rst <= 1'b0;
    last_reset_end = $time;
  endtask

  // Returns at the hclk edge that raises config_write
  task automatic write_register(int register, logic [31:0] value);
    request_register = register;
    request_value    = value;
    write_request    = 1'b1;
    wait (!write_request);
  endtask

  task automatic write_random();
    write_register($urandom_range(REG_CONTROL, REG_RANK), $urandom());
  endtask

  // Kinds 1 to 3 are CONTROL commands, 0 a field register
  task automatic write_kind(int kind);
    if (kind == 0) begin
      write_register($urandom_range(REG_TILE_START, REG_RANK), $urandom());
    end else begin
      write_register(REG_CONTROL, kind);
    end
  endtask

  function automatic int fabric_length();
    case ($urandom_range(0, 3))
      0: return FABRIC_RESET_MIN;
      1: return $urandom_range(FABRIC_RESET_MIN, 3 * FABRIC_RESET_MIN);
      2: return $urandom_range(3 * FABRIC_RESET_MIN, 60);
      default: return $urandom_range(60, 250);
    endcase
  endfunction

  function automatic int core_length();
    case ($urandom_range(0, 2))
      0: return CORE_RESET_MIN;
      1: return $urandom_range(CORE_RESET_MIN, 2 * CORE_RESET_MIN);
      default: return $urandom_range(2 * CORE_RESET_MIN, 200);
    endcase
  endfunction

  task automatic begin_scenario(string name);
    scenario = name;
    scenarios++;
    if (verbose) begin
      $display("%0t ps: %s", $time, name);
    end
    clk_step = $urandom_range(1, CLK_PERIOD - 1);
    wait (clk_step == 0);
    @(posedge hclk);
  endtask

  // Quiet: no write held, both resets long over, status still
  task automatic end_scenario();
    status_frozen = 1'b1;
    do begin
      @(posedge hclk);
    end while (write_held || write_request || core_rst || fabric_rst
               || ($time < last_reset_end + QUIET_CYCLES * HCLK_PERIOD));
    repeat (SETTLE_CYCLES) @(posedge hclk);

    if (core_fields !== fabric_fields) begin
      fail($sformatf("core holds %s, fabric %s", field_text(core_fields), field_text(fabric_fields)));
    end
    if (u_dut.busy_q || u_dut.write_pending_q || u_dut.init_q) begin
      fail("transfer still pending when quiet");
    end
    if ({fabric_core_ready, fabric_started, fabric_core_reset_seen, fabric_stale_drop, fabric_tlast_error,
         fabric_current_tile, fabric_current_threshold, fabric_peer_tile, fabric_peer_seen}
        !== {core_core_ready, core_started, core_core_reset_seen, core_stale_drop, core_tlast_error,
             core_current_tile, core_current_threshold, core_peer_tile, core_peer_seen}) begin
      fail("fabric status copy differs from the core status");
    end

    status_frozen = 1'b0;
  endtask

  // Core reset caught by a write, the fabric reset near its release
  task automatic both_resets(int kind, int write_offset, int core_cycles, int fabric_offset,
                             int fabric_cycles);
    longint release_time;

    if (kind >= 0) begin
      write_kind(kind);
    end
    repeat (write_offset) @(posedge hclk);
    @(posedge clk);
    release_time = longint'($time) + core_cycles * CLK_PERIOD;
    fork
      hold_core_reset(core_cycles);
      begin
        wait_until(release_time + fabric_offset * HCLK_PERIOD - HCLK_PERIOD / 2);
        @(posedge hclk);
        hold_fabric_reset(fabric_cycles);
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int  core_cycles;
    int  fabric_cycles;
    time start;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = DEFAULT_SEED;
    end
    verbose = $test$plusargs("verbose");
    $display("config_bridge_unit_tb: seed %0d", seed);
    void'($urandom(seed));

    // Clocks at a random phase
    fork
      drive_hclk();
      begin
        #($urandom_range(0, CLK_PERIOD - 1));
        drive_clk();
      end
      drive_status();
    join_none

    // Power-up with both resets
    core_cycles   = core_length();
    fabric_cycles = fabric_length();
    scenarios++;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        core_rst <= 1'b0;
        last_reset_end = $time;
      end
      begin
        repeat (fabric_cycles) @(posedge hclk);
        fabric_rst <= 1'b0;
        last_reset_end = $time;
      end
    join
    core_resets++;
    fabric_resets++;
    end_scenario();

    // Core reset alone in mid-write
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < WRITE_OFFSETS; offset++) begin
        begin_scenario($sformatf("core reset %0d hclk into a write of kind %0d", offset, kind));
        write_kind(kind);
        repeat (offset) @(posedge hclk);
        @(posedge clk);
        hold_core_reset(core_length());
        end_scenario();
      end
    end

    // Fabric reset alone in mid-write
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < WRITE_OFFSETS; offset++) begin
        begin_scenario($sformatf("fabric reset %0d hclk into a write of kind %0d", offset, kind));
        write_kind(kind);
        repeat (offset) @(posedge hclk);
        hold_fabric_reset(fabric_length());
        end_scenario();
      end
    end

    // CONTROL = 3 held over a core reset, the fabric reset near its release
    for (int write_offset = 0; write_offset <= 2; write_offset++) begin
      for (int fabric_offset = -1; fabric_offset <= 1; fabric_offset++) begin
        for (int length = 0; length < 3; length++) begin
          core_cycles   = $urandom_range(CORE_RESET_MIN, 20);
          fabric_cycles = (length == 0) ? 170 : (length == 1) ? 220 : $urandom_range(170, 220);
          begin_scenario($sformatf("CONTROL = 3, core reset %0d hclk into it for %0d clk, fabric reset %0d hclk from its release for %0d hclk",
                                   write_offset, core_cycles, fabric_offset, fabric_cycles));
          both_resets(3, write_offset, core_cycles, fabric_offset, fabric_cycles);
          end_scenario();
        end
      end
    end

    // Both resets, the fabric reset near the core reset's release
    for (int fabric_offset = -4; fabric_offset <= 4; fabric_offset++) begin
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        int kind;
        int write_offset;

        kind          = $urandom_range(0, 4) - 1;
        write_offset  = $urandom_range(0, 8);
        core_cycles   = core_length();
        fabric_cycles = fabric_length();
        begin_scenario($sformatf("write of kind %0d, core reset %0d hclk into it for %0d clk, fabric reset %0d hclk from its release for %0d hclk",
                                 kind, write_offset, core_cycles, fabric_offset, fabric_cycles));
        both_resets(kind, write_offset, core_cycles, fabric_offset, fabric_cycles);
        end_scenario();
      end
    end

    // Both resets asserted together
    for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
      int kind;

      kind          = $urandom_range(0, 4) - 1;
      core_cycles   = core_length();
      fabric_cycles = fabric_length();
      begin_scenario($sformatf("write of kind %0d, both resets together for %0d clk and %0d hclk",
                               kind, core_cycles, fabric_cycles));
      if (kind >= 0) begin
        write_kind(kind);
        repeat ($urandom_range(0, 8)) @(posedge hclk);
      end
      fork
        hold_fabric_reset(fabric_cycles);
        begin
          @(posedge clk);
          hold_core_reset(core_cycles);
        end
      join
      end_scenario();
    end

    // Random writes and resets
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      logic running;

      begin_scenario($sformatf("random sequence %0d", run));
      running = 1'b1;
      start   = $time;
      fork
        begin
          repeat (RANDOM_CYCLES) @(posedge hclk);
          running = 1'b0;
        end
        while (running) begin
          repeat ($urandom_range(0, 12)) @(posedge hclk);
          if (running) begin
            write_random();
          end
        end
        while (running) begin
          repeat ($urandom_range(20, 1500)) @(posedge clk);
          if (running) begin
            hold_core_reset(core_length());
          end
        end
        while (running) begin
          repeat ($urandom_range(10, 500)) @(posedge hclk);
          if (running) begin
            hold_fabric_reset(fabric_length());
          end
        end
      join
      end_scenario();
    end

    $display("config_bridge_unit_tb: %0d scenarios, %0d writes, %0d done, %0d ended by a fabric reset",
             scenarios, writes, writes_done, writes_reset);
    $display("config_bridge_unit_tb: %0d core resets, %0d fabric resets, %0d captures, %0d reloads",
             core_resets, fabric_resets, captures, reloads);
    $display("config_bridge_unit_tb: %0d captures during fabric resets, at most %0d in one",
             reset_captures, most_captures);
    $display("config_bridge_unit_tb: %0d commands acted, %0d again after a core reset undid them",
             commands, commands_again);
    if (errors == 0) begin
      $display("PASS config_bridge_unit_tb seed %0d: %0d scenarios", seed, scenarios);
    end else begin
      $display("FAIL config_bridge_unit_tb seed %0d: %0d errors", seed, errors);
      $fatal(1, "config bridge unit test failed");
    end
    $finish;
  end

endmodule
