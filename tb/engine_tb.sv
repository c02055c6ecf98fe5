// =============================================================================
// engine_tb.sv - self-checking top-level testbench of the engine
// =============================================================================

module engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import engine_tb_pkg::*;

  localparam int LANES       = are_pkg::LANES;
  localparam int RING        = 4;
  localparam int ERROR_LIMIT = 12;
  localparam int RESET_CORE  = 16;
  localparam int RESET_HCLK  = 8;
  localparam int SETTLE      = 2;

  // Rising clk edges, counted from an rst_n edge, at which the core applies
  // its reset: from the third after the fall to the fourth after the rise
  localparam int RESET_APPLIED  = 3;
  localparam int RESET_RELEASED = 4;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // The resets start high, so that the first reset pulse has a falling edge
  // that the asynchronous reset synchronizers see at once, as in hardware
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic         hclk          = 1'b0;
  logic         hresetn       = 1'b1;

  logic         host_tvalid   = 1'b0;
  logic         host_tlast    = 1'b0;
  logic [511:0] host_tdata    = '0;
  logic         host_tready;

  logic         dense_tvalid;
  logic         dense_tlast;
  logic [511:0] dense_tdata;
  logic         dense_tready  = 1'b1;

  logic         peer_tvalid [3];
  logic         peer_tlast  [3];
  logic [511:0] peer_tdata  [3];
  logic         peer_tready [3];

  logic         egress_tvalid;
  logic         egress_tlast;
  logic [511:0] egress_tdata;
  logic         egress_tready = 1'b1;

  logic         ahb_hsel      = 1'b0;
  logic         ahb_hwrite    = 1'b0;
  logic         ahb_hready;
  logic [31:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [8:0]   scan_in       = '0;
  logic [8:0]   scan_out;

  // Single slave on the bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------
  engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .host_tvalid   (host_tvalid),
    .host_tlast    (host_tlast),
    .host_tdata    (host_tdata),
    .host_tready   (host_tready),
    .dense_tvalid  (dense_tvalid),
    .dense_tlast   (dense_tlast),
    .dense_tdata   (dense_tdata),
    .dense_tready  (dense_tready),
    .peer0_tvalid  (peer_tvalid[0]),
    .peer0_tlast   (peer_tlast[0]),
    .peer0_tdata   (peer_tdata[0]),
    .peer0_tready  (peer_tready[0]),
    .peer1_tvalid  (peer_tvalid[1]),
    .peer1_tlast   (peer_tlast[1]),
    .peer1_tdata   (peer_tdata[1]),
    .peer1_tready  (peer_tready[1]),
    .peer2_tvalid  (peer_tvalid[2]),
    .peer2_tlast   (peer_tlast[2]),
    .peer2_tdata   (peer_tdata[2]),
    .peer2_tready  (peer_tready[2]),
    .egress_tvalid (egress_tvalid),
    .egress_tlast  (egress_tlast),
    .egress_tdata  (egress_tdata),
    .egress_tready (egress_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real core_period_ns = 0.64;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.64;
    end
    forever begin
      #(core_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts off phase so that no edge of it meets a core edge
  initial begin
    #0.37;
    forever begin
      #1.0;
      hclk = ~hclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus modes
  // ---------------------------------------------------------------------------
  typedef enum int {
    GRADIENT_NORMAL,
    GRADIENT_PROBES,
    GRADIENT_BURSTS,
    GRADIENT_CLUSTER,
    GRADIENT_SPECIAL,
    GRADIENT_FIRST_BEAT,
    GRADIENT_PAUSE,
    GRADIENT_CANCEL,
    GRADIENT_SPARSE,
    GRADIENT_HISTOGRAM,
    GRADIENT_FOLLOW
  } gradient_mode_t;

  typedef enum int {
    PEER_NONE,
    PEER_LIGHT,
    PEER_CAP,
    PEER_RANDOM,
    PEER_LAST,
    PEER_SPECIAL,
    PEER_CANCEL,
    PEER_DRIBBLE,
    PEER_BLOCKS,
    PEER_ROUND,
    PEER_PAIRED,
    PEER_FEW,
    PEER_PAUSE
  } peer_mode_t;

  typedef enum int {
    READY_ALWAYS,
    READY_BLOCKED,
    READY_ODD_RUNS,
    READY_SHORT_RUNS,
    READY_RANDOM
  } ready_mode_t;

  typedef enum int {
    GAP_NONE,
    GAP_SHORT,
    GAP_TILES
  } gap_mode_t;

  typedef struct {
    logic [511:0] data;
    logic         last;
    int           tile_index;
    int           beat;
    int           gap;
  } host_entry_t;

  typedef struct {
    logic [511:0] data;
    logic         last;
    longint       release_beat;
    int           gap;
  } peer_entry_t;

  string          test_name;
  int             seed;
  longint         watchdog_cycles;

  gradient_mode_t gradient_mode;
  int             gradient_top;
  int             tile_shift [8];
  int             cluster_slice;
  int             first_beat_lanes;
  int             extra_tlast_tile;
  peer_mode_t     peer_mode    [3];
  int             peer_lead    [3];
  int             peer_gap     [3];
  logic           peer_enable;
  logic           peer_garbage = 1'b0;
  gap_mode_t      host_gap_mode;
  int             tile_gap     [8];
  ready_mode_t    egress_ready_mode;
  ready_mode_t    dense_ready_mode;

  // Paused streams. Stream pause_stream of every slice stops in mid-tile
  // after its pair at PAUSE_OFFSET - 1, stream pause_head (or none, at -1)
  // waits with a pair at PAUSE_OFFSET, and the others with one at
  // LATE_OFFSET. The peers send their end markers on their own at the end
  // of the tile.
  localparam int  PAUSE_OFFSET  = 816;
  localparam int  LATE_OFFSET   = 883;
  localparam int  RESUME_OFFSET = 4042;
  int             pause_stream;
  int             pause_head;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  localparam logic [63:0] DATA_START   = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] TIMING_START = 64'h0F1E_2D3C_4B5A_6978;

  logic [63:0] data_state   = DATA_START;
  logic [63:0] timing_state = TIMING_START;

  function automatic int data_rand(int range);
    data_state = random_step(data_state);
    if (range <= 1) begin
      return 0;
    end
    return int'(data_state[47:16] % 32'(range));
  endfunction

  function automatic int timing_rand(int range);
    timing_state = random_step(timing_state);
    if (range <= 1) begin
      return 0;
    end
    return int'(timing_state[47:16] % 32'(range));
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  longint         cycle = 0;
  longint         rising_edges = 0;
  int             errors = 0;
  logic           finished = 1'b0;
  logic           stop_requested = 1'b0;
  logic           judging = 1'b0;

  engine_config_t fabric_config;
  engine_config_t core_config;

  logic           epoch_active = 1'b0;
  logic [17:0]    epoch_start_tile = '0;
  int             epoch_tiles_prepared = 0;
  longint         epoch_base_beats = 0;
  int             epoch_beats = 0;
  int             prepare_target = 0;
  longint         host_beats_total = 0;

  estimator_state_t estimator;
  logic [14:0]      estimate_after [$];

  logic [31:0]    residual [TILE_ELEMENTS];
  logic [15:0]    gradient [TILE_ELEMENTS];
  logic           offset_mark [SLICE_OFFSETS];
  int             hot_offset [4][64];

  // Reference of the tiles in flight, one slot per tile
  logic [17:0]    slot_tile      [RING];
  engine_config_t slot_config    [RING];
  logic [14:0]    slot_threshold [RING];
  logic [47:0]    local_pairs    [RING][4][64];
  int             local_count    [RING][4];
  int             local_seen     [RING][4];
  logic [15:0]    stream_value   [RING][4][4][SLICE_OFFSETS];
  logic           stream_present [RING][4][4][SLICE_OFFSETS];
  longint         accept_cycle   [RING][TILE_BEATS];
  logic           probe_pending  [RING][TILE_BEATS];
  logic           follow_due     [RING][TILE_BEATS];

  longint         tile_begin_cycle [int];
  longint         tile_end_cycle   [int];

  // Host port
  host_entry_t    host_queue [$];
  logic           host_fire  = 1'b0;
  logic           host_dummy = 1'b0;
  int             host_idle  = 0;

  // Peer ports
  // Ring buffers, because arrays of queues lose entries in Verilator
  localparam int PEER_BUFFER = 2048;
  peer_entry_t    peer_buffer [3][PEER_BUFFER];
  int             peer_head  [3];
  int             peer_tail  [3];
  logic           peer_fire  [3];
  int             peer_idle  [3];
  logic [17:0]    peer_last_tile [3];
  int             peer_flits [3];

  // Egress port
  int             egress_index = 0;
  logic [3:0]     egress_flags = '0;
  int             egress_tiles_done = 0;
  logic           egress_waiting = 1'b0;
  logic [511:0]   egress_held;
  logic           egress_held_last;
  int             egress_run = 0;
  logic           egress_level = 1'b1;
  longint         egress_pairs_checked = 0;
  longint         egress_flits_checked = 0;

  // Dense port
  int             dense_index = 0;
  int             dense_beat = 0;
  int             dense_tiles_done = 0;
  logic           dense_waiting = 1'b0;
  logic [511:0]   dense_held;
  logic           dense_held_last;
  int             dense_run = 0;
  logic           dense_level = 1'b1;
  longint         dense_sums_checked = 0;
  longint         dense_multi_stream = 0;

  // Host stalls, for the report of a throughput run
  logic           verbose = 1'b0;
  int             stall_run = 0;
  int             stall_cycles = 0;

  // Latency
  int             latency_max = 0;
  int             latency_min = 1000000;
  int             latency_count = 0;

  // Dense beats that must follow their host beats closely
  localparam int  FOLLOW_RUNS  = 2;
  localparam int  FOLLOW_LIMIT = 56;
  int             follow_first [FOLLOW_RUNS] = '{24, 60};
  int             follow_last  [FOLLOW_RUNS] = '{41, 77};
  int             follow_max   = 0;
  int             follow_count = 0;

  // Resets
  int             core_reset_low = 0;
  longint         core_reset_fall = 0;
  logic           reset_fault_reported = 1'b0;
  int             reset_low_edges = 0;
  int             reset_high_edges = 0;
  longint         test_begin = 0;

  // AHB-Lite
  longint         transfer_cycles = 0;

  // ---------------------------------------------------------------------------
  // Errors and verdict
  // ---------------------------------------------------------------------------
  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("INFO %s: %0d cycles, %0d egress flits, %0d pairs, %0d dense values (%0d from two or more streams)",
             test_name, cycle, egress_flits_checked, egress_pairs_checked, dense_sums_checked,
             dense_multi_stream);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // Kept small, because every call site gets its own copy of the body
  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      stop_requested = 1'b1;
    end
  endfunction

  function automatic void dump_state();
    $display("INFO state: epoch start %05h, prepared %0d, beats %0d, host queue %0d, egress tile %0d flags %b done %0d, dense tile %0d beat %0d done %0d",
             epoch_start_tile, epoch_tiles_prepared, epoch_beats, host_queue.size(), egress_index,
             egress_flags, egress_tiles_done, dense_index, dense_beat, dense_tiles_done);
    for (int p = 0; p < 3; p++) begin
      $display("INFO peer %0d: %0d flits queued, %0d sent, tready %0d", p, peer_tail[p] - peer_head[p],
               peer_flits[p], peer_tready[p]);
    end
    $display("INFO ports: host_tready %0d egress_tvalid %0d egress_tready %0d dense_tvalid %0d dense_tready %0d",
             host_tready, egress_tvalid, egress_tready, dense_tvalid, dense_tready);
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus values
  // ---------------------------------------------------------------------------
  // Magnitudes fall off an octave at a time below the top, about like the
  // tail of a normal distribution seen through the exponent.
  function automatic logic [15:0] gradient_like(int top);
    int draw;
    int depth;
    int exponent;
    draw = data_rand(1000);
    if (draw < 10) begin
      depth = 0;
    end else if (draw < 50) begin
      depth = 1;
    end else if (draw < 200) begin
      depth = 2;
    end else if (draw < 500) begin
      depth = 3;
    end else if (draw < 750) begin
      depth = 4;
    end else begin
      depth = 5;
      while ((data_rand(2) == 1) && (depth < 40)) begin
        depth = depth + 1;
      end
    end
    exponent = top - depth;
    if (exponent < 1) begin
      return {1'(data_rand(2)), 15'h0000};
    end
    return {1'(data_rand(2)), 8'(exponent), 7'(data_rand(128))};
  endfunction

  function automatic logic [15:0] background_value();
    return {1'(data_rand(2)), 8'(60 + data_rand(30)), 7'(data_rand(128))};
  endfunction

  function automatic logic [15:0] big_value();
    return {1'(data_rand(2)), 8'(127 + data_rand(14)), 7'(data_rand(128))};
  endfunction

  function automatic logic [15:0] special_value();
    case (data_rand(14))
      0:       return 16'h7FC1;
      1:       return 16'hFFC0;
      2:       return 16'h7F80;
      3:       return 16'hFF80;
      4:       return 16'h0001;
      5:       return 16'h8055;
      6:       return 16'h8000;
      7:       return 16'h0000;
      8:       return 16'h7F7F;
      9:       return 16'hFF7F;
      10:      return 16'h0080;
      11:      return 16'h807F;
      12:      return 16'h7F81;
      default: return 16'h3F80;
    endcase
  endfunction

  // Values whose FP32 sum depends on the order of addition
  function automatic logic [15:0] cancel_value();
    case (data_rand(8))
      0:       return 16'h4E80;
      1:       return 16'hCE80;
      2:       return 16'h3F80;
      3:       return 16'hBF80;
      4:       return 16'h3080;
      5:       return 16'h4F00;
      6:       return 16'h4B80;
      default: return 16'hCB80;
    endcase
  endfunction

  // Peers 0 to 2 send 1, 2^-8 and 2^-18 of one sign, so that the FP32 sum has
  // bits 15 and 5 of its fraction set and rounds up to BF16 only because of
  // bit 5
  function automatic logic [15:0] round_value(int p, int offset);
    logic sign;
    sign = 1'(offset ^ (offset >> 4));
    case (p)
      0:       return {sign, 15'h3F80};
      1:       return {sign, 15'h3B80};
      default: return {sign, 15'h3680};
    endcase
  endfunction

  // The streams of ranks 2 and 3 send x and -x at even offsets and x twice
  // at odd ones, so s23 alone makes the sum and is +0 at every even offset
  function automatic logic [15:0] paired_value(int rank, int offset);
    logic [15:0] value;
    value = {1'(offset >> 1), 8'(100 + offset % 20), 7'(offset)};
    if ((rank == 3) && (offset % 2 == 0)) begin
      value[15] = ~value[15];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Gradients of one tile
  // ---------------------------------------------------------------------------
  function automatic void fill_gradients(int k);
    int top;
    int beat;
    int kind;
    top = gradient_top + tile_shift[k % 8];

    case (gradient_mode)
      GRADIENT_NORMAL: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          gradient[e] = gradient_like(top);
        end
      end

      GRADIENT_SPECIAL: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          if (data_rand(100) == 0) begin
            gradient[e] = special_value();
          end else begin
            gradient[e] = gradient_like(top);
          end
        end

        // Lanes 1 and 2 of beat 2 carry residuals that overflow to infinity
        // and fall below the smallest normal number on the next tile
        for (int slice = 0; slice < 4; slice++) begin
          gradient[64 + slice * 8 + 1] = 16'h7F7F;
          gradient[64 + slice * 8 + 2] = (k % 2 == 0) ? 16'h00C0 : 16'h8080;
        end
      end

      GRADIENT_PROBES: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          gradient[e] = 16'h0000;
        end
        for (beat = 40; beat <= 490; beat = beat + 24) begin
          kind = data_rand(16);
          if (kind == 0) begin
            for (int j = 0; j < 32; j++) begin
              gradient[beat * 32 + j] = {1'(data_rand(2)), 8'(127 + data_rand(8)), 7'(data_rand(128))};
            end
          end else if (kind <= 2) begin
            int slice;
            slice = data_rand(4);
            for (int lane = 0; lane < 8; lane++) begin
              gradient[beat * 32 + slice * 8 + lane] = {1'(data_rand(2)), 8'(127 + data_rand(8)), 7'(data_rand(128))};
            end
          end else begin
            gradient[beat * 32 + data_rand(32)] = {1'(data_rand(2)), 8'(127 + data_rand(8)), 7'(data_rand(128))};
            if (kind > 12) begin
              gradient[beat * 32 + data_rand(32)] = {1'(data_rand(2)), 8'(127 + data_rand(8)), 7'(data_rand(128))};
            end
          end
        end
      end

      GRADIENT_BURSTS: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          gradient[e] = background_value();
        end
        if (k % 3 == 0) begin
          for (beat = 0; beat < 7; beat++) begin
            for (int slice = 0; slice < 4; slice++) begin
              gradient[beat * 32 + slice * 8 + (beat + slice) % 8] = big_value();
            end
          end
          for (beat = 20; beat < 28; beat++) begin
            for (int j = 0; j < 32; j++) begin
              gradient[beat * 32 + j] = big_value();
            end
          end
          for (beat = 300; beat < 303; beat++) begin
            for (int j = 0; j < 32; j++) begin
              gradient[beat * 32 + j] = big_value();
            end
          end
        end else if (k % 3 == 1) begin
          for (beat = 100; beat < 104; beat++) begin
            for (int j = 0; j < 32; j++) begin
              gradient[beat * 32 + j] = big_value();
            end
          end
          for (int n = 0; n < 60; n++) begin
            gradient[data_rand(TILE_ELEMENTS)] = big_value();
          end
        end else begin
          for (int n = 0; n < 150; n++) begin
            gradient[data_rand(TILE_ELEMENTS)] = big_value();
          end
          for (beat = 505; beat < 512; beat++) begin
            for (int j = 0; j < 32; j++) begin
              gradient[beat * 32 + j] = big_value();
            end
          end
        end
      end

      // Tiles in sixes: every bucket but 0 equally full, the same sums
      // doubled, two tiles that cancel every residual, nearly all sums in
      // bucket 1, and those doubled. The residuals stay exact in BF16, so
      // the sums land in the buckets chosen here. The first tile also puts
      // an infinity in lane b of beat b for b up to 6, where the pair cap
      // keeps every one of them.
      GRADIENT_HISTOGRAM: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          int          bucket;
          int          exponent;
          logic [31:0] carried;
          bucket   = 1 + (13 * (e >> 5) + (e & 7)) % 31;
          exponent = int'(core_config.hist_base) + bucket;
          carried  = residual[e];
          if (carried[15:0] != 0) begin
            fail($sformatf("histogram tile %0d: residual %08h of element %0d is not a BF16 value", k, carried, e));
          end
          case (k % 6)
            0: begin
              if (((e >> 5) < 7) && ((e & 7) == (e >> 5))) begin
                gradient[e] = {1'(data_rand(2)), 8'hFF, 7'h00};
              end else begin
                gradient[e] = {1'(data_rand(2)), 8'(exponent), 7'(data_rand(128))};
              end
            end
            4: begin
              if ((13 * (e >> 5) + (e & 7)) % 41 == 0) begin
                gradient[e] = 16'h0000;
              end else begin
                gradient[e] = {1'(data_rand(2)), 8'(int'(core_config.hist_base) + 1), 7'(data_rand(128))};
              end
            end
            1, 5: begin
              if (carried[30:0] == 0) begin
                gradient[e] = {1'(data_rand(2)), 8'(int'(core_config.hist_base) + 1), 7'(data_rand(128))};
              end else begin
                gradient[e] = carried[31:16];
              end
            end
            default: gradient[e] = {~carried[31], carried[30:16]};
          endcase
        end
      end

      GRADIENT_CLUSTER: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          gradient[e] = background_value();
        end
        for (beat = 448; beat < 512; beat++) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (data_rand(8) != 0) begin
              gradient[beat * 32 + cluster_slice * 8 + lane] = big_value();
            end
          end
        end
        for (int n = 0; n < 120; n++) begin
          int element;
          element = data_rand(TILE_ELEMENTS);
          if (slice_of(element) != cluster_slice) begin
            gradient[element] = big_value();
          end
        end
      end

      GRADIENT_CANCEL: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          gradient[e] = background_value();
        end
        for (int slice = 0; slice < 4; slice++) begin
          for (int n = 0; n < 40; n++) begin
            gradient[element_of(slice, hot_offset[slice][n])] = cancel_value();
          end
        end
      end

      // 8.0 in the first lanes of beat 0, zero elsewhere
      GRADIENT_FIRST_BEAT: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          gradient[e] = 16'h0000;
        end
        for (int lane = 0; lane < first_beat_lanes; lane++) begin
          gradient[lane] = 16'h4100;
        end
      end

      // Every slice gets a pair in beat 0 and two runs of one pair per beat
      // in lane 7. The second run is the last pair of the tile, 434 beats
      // before its end.
      GRADIENT_FOLLOW: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          gradient[e] = background_value();
        end
        for (int slice = 0; slice < 4; slice++) begin
          gradient[slice * 8 + 3] = big_value();
          for (int n = 0; n < FOLLOW_RUNS; n++) begin
            for (beat = follow_first[n]; beat <= follow_last[n]; beat++) begin
              gradient[beat * 32 + slice * 8 + 7] = big_value();
            end
          end
        end
      end

      // The local pairs of the paused tiles, zero elsewhere
      GRADIENT_PAUSE: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          gradient[e] = 16'h0000;
        end
        for (int slice = 0; slice < 4; slice++) begin
          if (pause_stream == 0) begin
            gradient[element_of(slice, PAUSE_OFFSET - 1)] = big_value();
            gradient[element_of(slice, RESUME_OFFSET)]    = big_value();
          end else begin
            gradient[element_of(slice, pause_position(0))] = big_value();
          end
        end
      end

      // The last beat of a tile keeps 1, 4 or 5 pairs in each slice, so the
      // end marker follows the pair at several positions of the beat
      default: begin
        for (int e = 0; e < TILE_ELEMENTS; e++) begin
          gradient[e] = background_value();
        end
        for (int n = 0; n < 48; n++) begin
          gradient[data_rand(TILE_ELEMENTS)] = big_value();
        end
        for (int slice = 0; slice < 4; slice++) begin
          int count;
          count = ((k + slice) % 3 == 0) ? 1 : 3 + (k + slice) % 3;
          for (int lane = 0; lane < 8; lane++) begin
            gradient[(TILE_BEATS - 1) * 32 + slice * 8 + lane] = (lane < count) ? big_value() : background_value();
          end
        end
      end
    endcase
  endfunction

  function automatic int host_gap(int k, int beat);
    case (host_gap_mode)
      GAP_SHORT: begin
        if (data_rand(5) == 0) begin
          return 1 + data_rand(3);
        end
        return 0;
      end
      GAP_TILES: begin
        if (beat == 0) begin
          return tile_gap[k % 8];
        end
        return 0;
      end
      default: return 0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Peer traffic of one tile
  // ---------------------------------------------------------------------------
  // Offset of a stream's only pair before the pause ends
  function automatic int pause_position(int stream);
    if (stream == pause_stream) begin
      return PAUSE_OFFSET - 1;
    end
    if (stream == pause_head) begin
      return PAUSE_OFFSET;
    end
    return LATE_OFFSET;
  endfunction

  function automatic void mark_offset(int offset, inout int marked, input int wanted);
    if ((offset >= 0) && (offset < SLICE_OFFSETS) && !offset_mark[offset] && (marked < wanted)) begin
      offset_mark[offset] = 1'b1;
      marked = marked + 1;
    end
  endfunction

  function automatic void make_peer_tile(int p, int k, int slot, logic [17:0] tile);
    int          offsets [4][64];
    logic [15:0] values  [4][64];
    int          count   [4];
    int          pointer [4];
    int          wanted;
    int          marked;
    int          tries;
    int          total;
    int          placed;
    int          pairs;
    int          capacity;
    int          last_offset;
    int          top;
    logic [3:0]  pending;
    logic [3:0]  flags;
    logic        flags_early;
    logic        separate_end;
    peer_mode_t  mode;
    peer_entry_t entry;

    mode = peer_mode[p];
    top  = gradient_top + tile_shift[k % 8];

    for (int s = 0; s < 4; s++) begin
      case (mode)
        PEER_NONE:    wanted = 0;
        PEER_LIGHT:   wanted = data_rand(7);
        PEER_FEW:     wanted = data_rand(4);
        PEER_PAUSE:   wanted = 1;
        PEER_CAP:     wanted = PAIR_LIMIT;
        PEER_BLOCKS:  wanted = PAIR_LIMIT;
        PEER_ROUND:   wanted = 40;
        PEER_PAIRED:  wanted = (stream_rank(slot_config[slot], p + 1) >= 2) ? 40 : 0;
        PEER_LAST:    wanted = PAIR_LIMIT;
        PEER_DRIBBLE: wanted = 12;
        PEER_CANCEL:  wanted = PAIR_LIMIT;
        PEER_RANDOM:  wanted = data_rand(PAIR_LIMIT + 1);
        default:      wanted = data_rand(41);
      endcase

      for (int offset = 0; offset < SLICE_OFFSETS; offset++) begin
        offset_mark[offset] = 1'b0;
      end
      marked = 0;
      tries  = 0;

      // The same offsets on every peer
      if ((mode == PEER_ROUND) || (mode == PEER_PAIRED)) begin
        for (int n = 0; n < 64; n++) begin
          mark_offset(hot_offset[s][n], marked, wanted);
        end
      end

      if (mode == PEER_PAUSE) begin
        mark_offset(pause_position(p + 1), marked, wanted);
      end

      // Every local offset, so that most sums have four terms
      if (mode == PEER_CANCEL) begin
        for (int n = 0; n < local_count[slot][s]; n++) begin
          mark_offset(offset_of(int'(local_pairs[slot][s][n][29:16])), marked, wanted);
        end
      end
      while ((marked < wanted) && (tries < 4000)) begin
        int draw;
        tries = tries + 1;
        draw  = data_rand(10);
        if (mode == PEER_LAST) begin
          mark_offset(SLICE_OFFSETS - 80 + data_rand(80), marked, wanted);
        end else if (mode == PEER_DRIBBLE) begin
          int base;
          if ((draw < 3) && (local_count[slot][s] > 0)) begin
            base = offset_of(int'(local_pairs[slot][s][data_rand(local_count[slot][s])][29:16]));
            mark_offset(base, marked, wanted);
            mark_offset(base ^ 1, marked, wanted);
          end else begin
            base = 2 * data_rand(SLICE_OFFSETS / 2);
            mark_offset(base, marked, wanted);
            mark_offset(base + 1, marked, wanted);
          end
        end else if ((draw < 4) && (local_count[slot][s] > 0)) begin
          mark_offset(offset_of(int'(local_pairs[slot][s][data_rand(local_count[slot][s])][29:16])),
                      marked, wanted);
        end else if ((draw < 7) || (mode == PEER_CANCEL)) begin
          mark_offset(hot_offset[s][data_rand(64)], marked, wanted);
        end else begin
          mark_offset(data_rand(SLICE_OFFSETS), marked, wanted);
        end
      end

      count[s]   = 0;
      pointer[s] = 0;
      for (int offset = 0; offset < SLICE_OFFSETS; offset++) begin
        if (offset_mark[offset]) begin
          logic [15:0] value;
          case (mode)
            PEER_SPECIAL: value = (data_rand(3) == 0) ? special_value() : gradient_like(top);
            PEER_CANCEL:  value = cancel_value();
            PEER_ROUND:   value = round_value(p, offset);
            PEER_PAIRED:  value = paired_value(stream_rank(slot_config[slot], p + 1), offset);
            default:      value = gradient_like(top);
          endcase
          offsets[s][count[s]] = offset;
          values[s][count[s]]  = value;
          count[s]             = count[s] + 1;
          stream_present[slot][s][p + 1][offset] = 1'b1;
          stream_value[slot][s][p + 1][offset]   = value;
        end
      end
    end

    // Flits in offset order across the slices, or slice by slice in block
    // mode, end flags at the end of the tile
    total        = count[0] + count[1] + count[2] + count[3];
    placed       = 0;
    pending      = 4'hF;
    flags_early  = ((mode == PEER_SPECIAL || mode == PEER_RANDOM) && (data_rand(2) == 1))
                   || (mode == PEER_BLOCKS);
    separate_end = (data_rand(3) == 0) || (mode == PEER_PAUSE);
    while ((placed < total) || (pending != 4'h0)) begin
      entry.data  = '0;
      pairs       = 0;
      last_offset = -1;
      if (mode == PEER_DRIBBLE) begin
        capacity = 1;
      end else if (mode == PEER_SPECIAL || mode == PEER_RANDOM) begin
        capacity = 1 + data_rand(FLIT_MAX_PAIRS);
      end else begin
        capacity = FLIT_MAX_PAIRS;
      end

      while ((pairs < capacity) && (placed < total)) begin
        int best;
        best = -1;
        for (int n = 0; n < 4; n++) begin
          int s;
          s = (mode == PEER_BLOCKS) ? (n + k + p) % 4 : n;
          if (pointer[s] < count[s]) begin
            if ((best < 0) || ((mode != PEER_BLOCKS) && (offsets[s][pointer[s]] < offsets[best][pointer[best]]))) begin
              best = s;
            end
          end
        end
        last_offset = offsets[best][pointer[best]];
        entry.data[48 * pairs +: 48] = make_pair(tile, element_of(best, last_offset),
                                                 values[best][pointer[best]]);
        pointer[best] = pointer[best] + 1;
        pairs         = pairs + 1;
        placed        = placed + 1;
      end

      flags = 4'h0;
      if (flags_early) begin
        for (int s = 0; s < 4; s++) begin
          if ((pointer[s] == count[s]) && pending[s] && ((placed == total) || (count[s] > 0))) begin
            flags[s] = 1'b1;
          end
        end
      end else if ((placed == total) && (!separate_end || (pairs == 0))) begin
        flags = pending;
      end
      pending = pending & ~flags;

      entry.data[511:480] = flit_header(pairs, tile, flags);
      entry.last          = (pending == 4'h0);
      entry.gap           = peer_gap[p];
      if (mode == PEER_DRIBBLE) begin
        entry.release_beat = epoch_base_beats + longint'((k + 1) * TILE_BEATS);
      end else if (flags != 4'h0) begin
        entry.release_beat = epoch_base_beats + longint'(k * TILE_BEATS + peer_lead[p] + TILE_BEATS - 1);
      end else begin
        entry.release_beat = epoch_base_beats + longint'(k * TILE_BEATS + peer_lead[p] + last_offset / 8);
      end
      if (peer_tail[p] - peer_head[p] >= PEER_BUFFER) begin
        fail($sformatf("peer %0d buffer full", p));
      end else begin
        peer_buffer[p][peer_tail[p] % PEER_BUFFER] = entry;
        peer_tail[p] = peer_tail[p] + 1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference of one tile
  // ---------------------------------------------------------------------------
  function automatic void compute_tile(int k);
    int          slot;
    logic [17:0] tile;
    logic [14:0] threshold;
    int          histogram [32];
    host_entry_t entry;

    slot = k % RING;
    tile = tile_add(epoch_start_tile, k);
    slot_tile[slot]   = tile;
    slot_config[slot] = core_config;
    for (int s = 0; s < 4; s++) begin
      local_count[slot][s] = 0;
      local_seen[slot][s]  = 0;
      for (int stream = 0; stream < 4; stream++) begin
        for (int offset = 0; offset < SLICE_OFFSETS; offset++) begin
          stream_present[slot][s][stream][offset] = 1'b0;
        end
      end
      for (int n = 0; n < 64; n++) begin
        hot_offset[s][n] = data_rand(SLICE_OFFSETS);
      end
    end
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      probe_pending[slot][beat] = 1'b0;
      follow_due[slot][beat]    = 1'b0;
    end
    if (gradient_mode == GRADIENT_FOLLOW) begin
      for (int n = 0; n < FOLLOW_RUNS; n++) begin
        follow_due[slot][follow_last[n] - 1] = 1'b1;
        follow_due[slot][follow_last[n]]     = 1'b1;
      end
    end

    if (k < 2) begin
      threshold = core_config.threshold_init;
    end else begin
      threshold = estimate_after[k - 2];
    end
    slot_threshold[slot] = threshold;

    // Lanes, compaction under the cap, histogram
    fill_gradients(k);
    for (int b = 0; b < 32; b++) begin
      histogram[b] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int offset = 0; offset < SLICE_OFFSETS; offset++) begin
        int          element;
        logic [31:0] sum;
        element = element_of(s, offset);
        sum     = fp32_add(residual[element], bf16_to_fp32(gradient[element]));
        histogram[bucket_of(sum, core_config.hist_base)]++;
        if (is_selected(sum, threshold) && (local_count[slot][s] < int'(core_config.pair_cap))) begin
          local_pairs[slot][s][local_count[slot][s]] = make_pair(tile, element, fp32_to_bf16(sum));
          local_count[slot][s]                       = local_count[slot][s] + 1;
          stream_present[slot][s][0][offset]         = 1'b1;
          stream_value[slot][s][0][offset]           = fp32_to_bf16(sum);
          probe_pending[slot][offset >> 3]           = 1'b1;
          residual[element]                          = 32'h0000_0000;
        end else begin
          residual[element] = sum;
        end
      end
    end
    if (verbose) begin
      for (int s = 0; s < 4; s++) begin
        $display("INFO tile %0d slice %0d: threshold %04h, %0d pairs", k, s, threshold, local_count[slot][s]);
      end
    end
    estimator = estimator_update(estimator, histogram, core_config);
    estimate_after.push_back(estimator.current);

    // Host beats
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      for (int j = 0; j < 32; j++) begin
        entry.data[16 * j +: 16] = gradient[beat * 32 + j];
      end
      entry.last       = (beat == TILE_BEATS - 1) || ((k == extra_tlast_tile) && (beat == 100));
      entry.tile_index = k;
      entry.beat       = beat;
      entry.gap        = host_gap(k, beat);
      host_queue.push_back(entry);
    end

    for (int p = 0; p < 3; p++) begin
      make_peer_tile(p, k, slot, tile);
    end
    epoch_tiles_prepared = epoch_tiles_prepared + 1;
  endfunction

  // Dense value of one offset: rank-ordered sum of the streams that hold it
  function automatic logic [15:0] dense_expected(int slot, int s, int offset, output int streams);
    logic        present [4];
    logic [31:0] wide    [4];
    logic [31:0] low_sum;
    logic [31:0] high_sum;
    logic [31:0] sum;
    int          rank;
    streams = 0;
    for (int r = 0; r < 4; r++) begin
      present[r] = 1'b0;
      wide[r]    = '0;
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (stream_present[slot][s][stream][offset]) begin
        rank          = stream_rank(slot_config[slot], stream);
        present[rank] = 1'b1;
        wide[rank]    = bf16_to_fp32(stream_value[slot][s][stream][offset]);
        streams       = streams + 1;
      end
    end
    if (streams == 0) begin
      return 16'h0000;
    end
    low_sum  = fp32_add_present(present[0], wide[0], present[1], wide[1]);
    high_sum = fp32_add_present(present[2], wide[2], present[3], wide[3]);
    sum      = fp32_add_present(present[0] | present[1], low_sum, present[2] | present[3], high_sum);
    return fp32_to_bf16(sum);
  endfunction

  // ---------------------------------------------------------------------------
  // Epochs
  // ---------------------------------------------------------------------------
  // An epoch runs from a tile_start_load after a core reset; the residuals
  // start at zero and the estimator at threshold_init.
  function automatic void begin_epoch(logic [17:0] start_tile);
    epoch_start_tile     = start_tile;
    epoch_tiles_prepared = 0;
    epoch_base_beats     = host_beats_total;
    epoch_beats          = 0;
    egress_index         = 0;
    egress_flags         = '0;
    egress_tiles_done    = 0;
    egress_waiting       = 1'b0;
    dense_index          = 0;
    dense_beat           = 0;
    dense_tiles_done     = 0;
    dense_waiting        = 1'b0;
    estimator.current    = core_config.threshold_init;
    estimator.low_run    = 4'd0;
    estimate_after.delete();
    tile_begin_cycle.delete();
    tile_end_cycle.delete();
    for (int e = 0; e < TILE_ELEMENTS; e++) begin
      residual[e] = 32'h0000_0000;
    end
    prepare_target = 0;
    epoch_active   = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Host port
  // ---------------------------------------------------------------------------
  function automatic void host_accepted(longint edge_cycle);
    host_entry_t entry;
    int          slot;
    host_beats_total = host_beats_total + 1;
    if (host_dummy || !epoch_active || (host_queue.size() == 0)) begin
      if (judging && rst_n && (core_reset_low == 0)) begin
        fail("host beat accepted before a tile_start_load");
      end
      return;
    end
    entry = host_queue[0];
    slot  = entry.tile_index % RING;
    accept_cycle[slot][entry.beat] = edge_cycle;
    if (entry.beat == 0) begin
      tile_begin_cycle[entry.tile_index] = edge_cycle;
    end
    if (entry.beat == TILE_BEATS - 1) begin
      tile_end_cycle[entry.tile_index] = edge_cycle;
    end
    epoch_beats = epoch_beats + 1;
  endfunction

  function automatic void host_step();
    if (host_fire) begin
      if (!host_dummy && (host_queue.size() > 0)) begin
        void'(host_queue.pop_front());
      end
      host_fire   = 1'b0;
      host_tvalid = 1'b0;
      host_idle   = 0;
    end

    if (!host_tvalid) begin
      if (host_dummy) begin
        host_tvalid = 1'b1;
        host_tlast  = 1'(timing_rand(2));
        host_tdata  = {16{32'(timing_rand(32'h7FFF_FFFF))}};
      end else if (epoch_active && (host_queue.size() > 0)) begin
        if (host_idle >= host_queue[0].gap) begin
          host_tvalid = 1'b1;
          host_tlast  = host_queue[0].last;
          host_tdata  = host_queue[0].data;
        end else begin
          host_idle = host_idle + 1;
        end
      end
    end

    host_fire = host_tvalid && host_tready;
    if (host_fire) begin
      host_accepted(cycle + 1);
    end

    if (host_tvalid && !host_tready && !host_dummy && epoch_active) begin
      stall_run    = stall_run + 1;
      stall_cycles = stall_cycles + 1;
    end else if (stall_run > 0) begin
      if (verbose && (host_queue.size() > 0)) begin
        $display("INFO cycle %0d: host stalled %0d cycles before beat %0d of tile %0d", cycle, stall_run,
                 host_queue[0].beat, host_queue[0].tile_index);
      end
      stall_run = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Peer ports
  // ---------------------------------------------------------------------------
  // Peer flits are paced by this node's host beats. A peer's own host never
  // waits for this node, so a host that has finished or has been held off
  // for a while releases every flit the peers hold.
  function automatic logic host_finished();
    if (stall_run >= 32) begin
      return 1'b1;
    end
    return (host_queue.size() == 0) && (epoch_tiles_prepared >= prepare_target) && !host_tvalid;
  endfunction

  function automatic void peer_step(int p);
    if (peer_fire[p]) begin
      peer_last_tile[p] = flit_tile(peer_buffer[p][peer_head[p] % PEER_BUFFER].data);
      peer_flits[p]     = peer_flits[p] + 1;
      peer_head[p]      = peer_head[p] + 1;
      peer_fire[p]   = 1'b0;
      peer_tvalid[p] = 1'b0;
      peer_idle[p]   = 0;
    end

    if (peer_garbage) begin
      peer_tvalid[p] = 1'(timing_rand(2));
      peer_tlast[p]  = 1'(timing_rand(2));
      peer_tdata[p]  = {16{32'(timing_rand(32'h7FFF_FFFF))}};
      peer_fire[p]   = 1'b0;
      return;
    end

    if (!peer_tvalid[p]) begin
      if (peer_enable && (peer_tail[p] > peer_head[p])
          && ((host_beats_total >= peer_buffer[p][peer_head[p] % PEER_BUFFER].release_beat) || host_finished())
          && (peer_idle[p] >= peer_buffer[p][peer_head[p] % PEER_BUFFER].gap)) begin
        peer_tvalid[p] = 1'b1;
        peer_tlast[p]  = peer_buffer[p][peer_head[p] % PEER_BUFFER].last;
        peer_tdata[p]  = peer_buffer[p][peer_head[p] % PEER_BUFFER].data;
      end else begin
        peer_idle[p] = peer_idle[p] + 1;
      end
    end

    peer_fire[p] = peer_tvalid[p] && peer_tready[p];
  endfunction

  // ---------------------------------------------------------------------------
  // Ready patterns
  // ---------------------------------------------------------------------------
  function automatic logic ready_pattern(ready_mode_t mode, inout int run, inout logic level);
    case (mode)
      READY_ALWAYS:  return 1'b1;
      READY_BLOCKED: return 1'b0;
      READY_RANDOM:  return timing_rand(2) == 1;
      default: begin
        if (run <= 0) begin
          level = !level;
          if (level) begin
            run = 1 + timing_rand(12);
          end else if (mode == READY_ODD_RUNS) begin
            run = 1 + 2 * timing_rand(4);
          end else begin
            run = 1 + timing_rand(3);
          end
        end
        run = run - 1;
        return level;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Egress port
  // ---------------------------------------------------------------------------
  function automatic void note_latency(logic [511:0] flit, longint edge_cycle);
    int          count;
    logic [47:0] pair;
    int          k;
    int          slot;
    int          beat;
    count = flit_count(flit);
    if (count > FLIT_MAX_PAIRS) begin
      return;
    end
    for (int n = 0; n < count; n++) begin
      pair = flit_pair(flit, n);
      k    = tile_distance(pair[47:30], epoch_start_tile);
      if ((k >= 0) && (k < epoch_tiles_prepared) && (k >= epoch_tiles_prepared - RING)) begin
        slot = k % RING;
        beat = int'(pair[29:21]);
        if (probe_pending[slot][beat]) begin
          probe_pending[slot][beat] = 1'b0;
          latency_count             = latency_count + 1;
          if (edge_cycle - accept_cycle[slot][beat] > longint'(latency_max)) begin
            latency_max = int'(edge_cycle - accept_cycle[slot][beat]);
          end
          if (edge_cycle - accept_cycle[slot][beat] < longint'(latency_min)) begin
            latency_min = int'(edge_cycle - accept_cycle[slot][beat]);
          end
        end
      end
    end
  endfunction

  function automatic void check_egress_flit(logic [511:0] flit, logic last);
    int          count;
    logic [17:0] tile;
    logic [3:0]  flags;
    logic [17:0] expected_tile;
    int          slot;
    logic [47:0] pair;
    int          s;

    egress_flits_checked = egress_flits_checked + 1;
    count = flit_count(flit);
    tile  = flit_tile(flit);
    flags = flit_end_flags(flit);
    expected_tile = tile_add(epoch_start_tile, egress_index);

    if (!epoch_active) begin
      fail($sformatf("egress flit with no tile in progress, header %08h", flit[511:480]));
      return;
    end
    if (flit[511:506] != 0) begin
      fail($sformatf("egress header bits 511:506 not zero, header %08h", flit[511:480]));
    end
    if (count > FLIT_MAX_PAIRS) begin
      fail($sformatf("egress flit count %0d above %0d", count, FLIT_MAX_PAIRS));
      return;
    end
    if ((count == 0) && (flags == 4'h0)) begin
      fail("egress flit with no pair and no end flag");
    end
    if (tile != expected_tile) begin
      fail($sformatf("egress flit of tile %05h while tile %05h is open (flags sent %b)", tile,
                     expected_tile, egress_flags));
      return;
    end
    if (egress_index >= epoch_tiles_prepared) begin
      fail($sformatf("egress flit of tile %05h before any host beat of it", tile));
      return;
    end
    for (int n = count; n < FLIT_MAX_PAIRS; n++) begin
      if (flit_pair(flit, n) != 0) begin
        fail($sformatf("egress flit of tile %05h: unused pair slot %0d not zero", tile, n));
      end
    end

    slot = egress_index % RING;
    for (int n = 0; n < count; n++) begin
      pair = flit_pair(flit, n);
      s    = slice_of(int'(pair[29:16]));
      egress_pairs_checked = egress_pairs_checked + 1;
      if (pair[47:30] != tile) begin
        fail($sformatf("egress pair %012h in a flit of tile %05h", pair, tile));
      end else if (egress_flags[s]) begin
        fail($sformatf("egress pair %012h of slice %0d after its end flag", pair, s));
      end else if (local_seen[slot][s] >= local_count[slot][s]) begin
        fail($sformatf("egress pair %012h of slice %0d beyond the %0d expected in tile %05h", pair,
                       s, local_count[slot][s], tile));
      end else begin
        if (pair != local_pairs[slot][s][local_seen[slot][s]]) begin
          fail($sformatf("egress pair %0d of slice %0d in tile %05h: got %012h, expected %012h (threshold %04h)",
                         local_seen[slot][s], s, tile, pair, local_pairs[slot][s][local_seen[slot][s]],
                         slot_threshold[slot]));
        end
        local_seen[slot][s] = local_seen[slot][s] + 1;
      end
    end

    for (s = 0; s < 4; s++) begin
      if (flags[s]) begin
        if (egress_flags[s]) begin
          fail($sformatf("egress end flag of slice %0d sent twice for tile %05h", s, tile));
        end else if (local_seen[slot][s] != local_count[slot][s]) begin
          fail($sformatf("egress end of slice %0d in tile %05h after %0d of %0d pairs (threshold %04h)",
                         s, tile, local_seen[slot][s], local_count[slot][s], slot_threshold[slot]));
        end
        egress_flags[s] = 1'b1;
      end
    end

    if (last != (egress_flags == 4'hF)) begin
      fail($sformatf("egress tlast %0d with end flags %b sent for tile %05h", last, egress_flags, tile));
    end
    if (egress_flags == 4'hF) begin
      egress_flags      = 4'h0;
      egress_index      = egress_index + 1;
      egress_tiles_done = egress_tiles_done + 1;
    end
  endfunction

  function automatic void egress_step();
    logic ready;
    logic fire;
    ready         = ready_pattern(egress_ready_mode, egress_run, egress_level);
    egress_tready = ready;
    if (!rst_n || (core_reset_low != 0)) begin
      egress_waiting = 1'b0;
      return;
    end
    if (judging && egress_waiting && (!egress_tvalid || (egress_tdata != egress_held) || (egress_tlast != egress_held_last))) begin
      fail("egress flit withdrawn or changed before it was taken");
    end
    if (egress_tvalid && !egress_waiting) begin
      note_latency(egress_tdata, cycle + 1);
    end
    fire = egress_tvalid && ready;
    if (fire && judging) begin
      check_egress_flit(egress_tdata, egress_tlast);
    end
    egress_waiting   = egress_tvalid && !ready;
    egress_held      = egress_tdata;
    egress_held_last = egress_tlast;
  endfunction

  // ---------------------------------------------------------------------------
  // Dense port
  // ---------------------------------------------------------------------------
  function automatic void check_dense_beat(logic [511:0] data, logic last);
    int          slot;
    int          element;
    int          streams;
    int          bad;
    logic [15:0] expected;
    logic [15:0] got;

    if (!epoch_active || (dense_index >= epoch_tiles_prepared)) begin
      fail($sformatf("dense beat %0d with no tile in progress", dense_beat));
      return;
    end
    slot = dense_index % RING;
    bad  = 0;
    for (int j = 0; j < 32; j++) begin
      element  = dense_beat * 32 + j;
      expected = dense_expected(slot, slice_of(element), offset_of(element), streams);
      got      = data[16 * j +: 16];
      dense_sums_checked = dense_sums_checked + 1;
      if (streams > 1) begin
        dense_multi_stream = dense_multi_stream + 1;
      end
      if ((got != expected) && (bad < 3)) begin
        bad = bad + 1;
        fail($sformatf("dense tile %05h element %0d (slice %0d offset %0d, %0d streams %b%b%b%b): got %04h, expected %04h",
                       slot_tile[slot], element, slice_of(element), offset_of(element), streams,
                       stream_present[slot][slice_of(element)][3][offset_of(element)],
                       stream_present[slot][slice_of(element)][2][offset_of(element)],
                       stream_present[slot][slice_of(element)][1][offset_of(element)],
                       stream_present[slot][slice_of(element)][0][offset_of(element)], got, expected));
      end
    end
    if (last != (dense_beat == TILE_BEATS - 1)) begin
      fail($sformatf("dense_tlast %0d on beat %0d of tile %05h", last, dense_beat, slot_tile[slot]));
    end

    // The readout follows the merge word by word, so these beats leave a
    // pipeline delay after their host beats, not after the next pair
    if (follow_due[slot][dense_beat]) begin
      longint delay;
      delay        = cycle + 1 - accept_cycle[slot][dense_beat];
      follow_count = follow_count + 1;
      if (delay > longint'(follow_max)) begin
        follow_max = int'(delay);
      end
      if (delay > longint'(FOLLOW_LIMIT)) begin
        fail($sformatf("dense beat %0d of tile %05h left %0d cycles after its host beat, limit %0d",
                       dense_beat, slot_tile[slot], delay, FOLLOW_LIMIT));
      end
    end
    dense_beat = dense_beat + 1;
    if (dense_beat == TILE_BEATS) begin
      dense_beat       = 0;
      dense_index      = dense_index + 1;
      dense_tiles_done = dense_tiles_done + 1;
    end
  endfunction

  function automatic void dense_step();
    logic ready;
    logic fire;
    ready        = ready_pattern(dense_ready_mode, dense_run, dense_level);
    dense_tready = ready;
    if (!rst_n || (core_reset_low != 0)) begin
      dense_waiting = 1'b0;
      return;
    end
    if (judging && dense_waiting && (!dense_tvalid || (dense_tdata != dense_held) || (dense_tlast != dense_held_last))) begin
      fail("dense beat withdrawn or changed before it was taken");
    end
    fire = dense_tvalid && ready;
    if (fire && judging) begin
      check_dense_beat(dense_tdata, dense_tlast);
    end
    dense_waiting   = dense_tvalid && !ready;
    dense_held      = dense_tdata;
    dense_held_last = dense_tlast;
  endfunction

  // ---------------------------------------------------------------------------
  // Ports during a core reset
  // ---------------------------------------------------------------------------
  // The ports have three rising edges after rst_n falls to withdraw ready
  // and valid; the check starts at the falling edge after the third.
  function automatic void reset_watch();
    if (!rst_n) begin
      core_reset_low = core_reset_low + 1;
      if ((rising_edges - core_reset_fall > SETTLE) && !reset_fault_reported) begin
        if (host_tready || peer_tready[0] || peer_tready[1] || peer_tready[2]) begin
          reset_fault_reported = 1'b1;
          fail($sformatf("ready high %0d cycles after rst_n fell: host %0d peers %0d%0d%0d",
                         rising_edges - core_reset_fall, host_tready, peer_tready[2], peer_tready[1], peer_tready[0]));
        end
        if (egress_tvalid || dense_tvalid) begin
          reset_fault_reported = 1'b1;
          fail($sformatf("valid high %0d cycles after rst_n fell: egress %0d dense %0d",
                         rising_edges - core_reset_fall, egress_tvalid, dense_tvalid));
        end
      end
    end else begin
      core_reset_low       = 0;
      reset_fault_reported = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock process
  // ---------------------------------------------------------------------------
  // Inputs change and outputs are read at the falling edge, half a cycle
  // away from the edge at which the engine samples them.

  // Counted apart from the falling-edge process, so that a reset asserted by
  // another process at the same falling edge sees an exact count
  always @(posedge clk) begin
    rising_edges <= rising_edges + 1;
  end

  // Transfers into logic in reset. The port registers take their reset at
  // the same edges as the rest of the core, so a beat or flit handshaken at
  // one of them would be lost while the source counts it as sent.
  always @(posedge clk) begin
    logic in_reset;
    if (!rst_n) begin
      if (reset_high_edges > 0) begin
        reset_low_edges = 0;
      end
      reset_low_edges  = reset_low_edges + 1;
      reset_high_edges = 0;
    end else begin
      reset_high_edges = reset_high_edges + 1;
    end
    in_reset = (reset_low_edges >= RESET_APPLIED) && (!rst_n || (reset_high_edges <= RESET_RELEASED));

    if (judging && in_reset && !finished) begin
      if (host_tvalid && host_tready) begin
        fail($sformatf("host beat taken at rising edge %0d after rst_n %s, with the core in reset",
                       rst_n ? reset_high_edges : reset_low_edges, rst_n ? "rose" : "fell"));
      end
      for (int p = 0; p < 3; p++) begin
        if (peer_tvalid[p] && peer_tready[p]) begin
          fail($sformatf("peer %0d flit taken at rising edge %0d after rst_n %s, with the core in reset", p,
                         rst_n ? reset_high_edges : reset_low_edges, rst_n ? "rose" : "fell"));
        end
      end
    end
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (!finished) begin
      reset_watch();
      host_step();
      for (int p = 0; p < 3; p++) begin
        peer_step(p);
      end
      egress_step();
      dense_step();
      if (cycle - test_begin >= watchdog_cycles) begin
        fail($sformatf("watchdog: %0d cycles", cycle));
        stop_requested = 1'b1;
      end
      if (stop_requested) begin
        dump_state();
        finish_bench();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  function automatic void ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endfunction

  // One process drives the bus, so the transfer code exists once. A fabric
  // reset ends the transfer, as it resets the bus master as well.
  logic        request_write   = 1'b0;
  logic [31:0] request_address = '0;
  logic [31:0] request_wdata   = '0;
  logic        request_now     = 1'b0;
  int          request_count   = 0;
  int          done_count      = 0;
  logic [31:0] result_rdata    = '0;
  logic        result_done     = 1'b0;

  initial begin : ahb_master
    longint      start;
    logic        write;
    logic [31:0] address;
    logic [31:0] wdata;
    logic        taken;
    forever begin
      wait (request_count != done_count);
      write        = request_write;
      address      = request_address;
      wdata        = request_wdata;
      result_done  = 1'b0;
      result_rdata = '0;
      if (!request_now) begin
        @(negedge hclk);
      end
      start = cycle;
      if (hresetn) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        ahb_hsize  = 3'b010;

        // Address phase, held until a rising edge with the bus ready
        taken = 1'b0;
        while (hresetn && !taken && (cycle - start < 20000)) begin
          taken = ahb_hready;
          @(posedge hclk);
          @(negedge hclk);
        end
        if (hresetn && taken) begin

          // Data phase
          ahb_idle();
          if (write) begin
            ahb_hwdata = wdata;
          end
          while (hresetn && !ahb_hreadyout && (cycle - start < 20000)) begin
            @(negedge hclk);
          end
          if (hresetn && ahb_hreadyout) begin
            if (ahb_hresp) begin
              fail($sformatf("AHB error response at %02h", address));
            end
            result_rdata = ahb_hrdata;
            result_done  = 1'b1;
            if (write && (address == REG_THRESHOLD_INIT)) begin
              transfer_cycles = cycle - start;
            end
            @(negedge hclk);
          end
        end
        ahb_idle();
        if (hresetn && !result_done) begin
          fail($sformatf("AHB transfer at %02h not finished after %0d cycles", address,
                         cycle - start));
        end
      end
      done_count = done_count + 1;
    end
  end

  // Starts at once when now is set, else at the next falling hclk edge
  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic done, input logic now = 1'b0);
    wait (done_count == request_count);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_now     = now;
    request_count   = request_count + 1;
    wait (done_count == request_count);
    rdata = result_rdata;
    done  = result_done;
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] wdata, input logic now = 1'b0);
    logic [31:0] unused;
    logic        done;
    ahb_transfer(1'b1, address, wdata, unused, done, now);
    if (!done && hresetn) begin
      fail($sformatf("AHB write at %02h did not complete", address));
    end
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata, input logic now = 1'b0);
    logic done;
    ahb_transfer(1'b0, address, 32'h0, rdata, done, now);
    if (!done && hresetn) begin
      fail($sformatf("AHB read at %02h did not complete", address));
    end
  endtask

  task automatic check_register(input logic [31:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string name, input logic now = 1'b0);
    logic [31:0] value;
    ahb_read(address, value, now);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
    end
  endtask

  // Polls a register until the masked value appears; status crosses clocks
  task automatic poll_register(input logic [31:0] address, input logic [31:0] expected,
                               input logic [31:0] mask, input string name, input int attempts = 400);
    logic [31:0] value;
    for (int n = 0; n < attempts; n++) begin
      ahb_read(address, value);
      if ((value & mask) == (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s still reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
  endtask

  task automatic write_config(input engine_config_t config_value);
    ahb_write(REG_RANK, rank_word(config_value));
    ahb_write(REG_PAIR_CAP, 32'(config_value.pair_cap));
    ahb_write(REG_TARGET_COUNT, 32'(config_value.target_count));
    ahb_write(REG_ESTIMATOR, estimator_word(config_value));
    ahb_write(REG_THRESHOLD_INIT, 32'(config_value.threshold_init));
    fabric_config = config_value;
  endtask

  task automatic check_config(input engine_config_t config_value);
    check_register(REG_RANK, rank_word(config_value), 32'h0303_0303, "RANK");
    check_register(REG_PAIR_CAP, 32'(config_value.pair_cap), 32'h0000_003F, "PAIR_CAP");
    check_register(REG_TARGET_COUNT, 32'(config_value.target_count), 32'h0000_7FFF, "TARGET_COUNT");
    check_register(REG_ESTIMATOR, estimator_word(config_value), 32'h00FF_0F07, "ESTIMATOR");
    check_register(REG_THRESHOLD_INIT, 32'(config_value.threshold_init), 32'h0000_7FFF, "THRESHOLD_INIT");
  endtask

  // Only exact once the peers have sent every flit of the tiles prepared
  task automatic check_peer_tiles(input string when);
    for (int p = 0; p < 3; p++) begin
      poll_register(REG_PEER0_TILE + 32'(4 * p), {1'b1, 13'h0, peer_last_tile[p]}, 32'h8003_FFFF,
                    $sformatf("PEER%0d_TILE %s", p, when), 40);
    end
  endtask

  task automatic check_peers_unseen(input string when);
    for (int p = 0; p < 3; p++) begin
      poll_register(REG_PEER0_TILE + 32'(4 * p), 32'h0, 32'h8000_0000,
                    $sformatf("PEER%0d_TILE seen bit %s", p, when), 40);
    end
  endtask

  // Restart tile, load command, then wait until the host may send
  task automatic start_tiles(input logic [17:0] start_tile);
    ahb_write(REG_TILE_START, 32'(start_tile));
    fabric_config.tile_start = start_tile;
    core_config              = fabric_config;

    // The offered garbage beat is withdrawn, as by a host that restarts
    // with the engine; host_tready is still low here.
    @(negedge clk);
    host_dummy               = 1'b0;
    host_tvalid              = 1'b0;
    host_fire                = 1'b0;
    begin_epoch(start_tile);
    ahb_write(REG_CONTROL, 32'h0000_0001);
    poll_register(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS core_ready and started");
    check_register(REG_CURRENT_TILE, 32'(start_tile), 32'h0003_FFFF, "CURRENT_TILE");
    check_register(REG_TILE_START, 32'(start_tile), 32'h0003_FFFF, "TILE_START");
  endtask

  task automatic bring_up(input engine_config_t config_value);
    check_register(REG_ID, ENGINE_ID_VALUE, 32'hFFFF_FFFF, "ID");
    write_config(config_value);
    check_config(config_value);
    start_tiles(config_value.tile_start);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Every queued host beat belongs to the tiles the reset ends, while the
  // peers stream on and send what they hold at once. Nothing the engine does
  // before its first reset is judged.
  function automatic void core_reset_begin();
    judging         = 1'b1;
    rst_n           = 1'b0;
    core_reset_fall = rising_edges;
    epoch_active    = 1'b0;
    host_dummy      = 1'b1;
    host_queue.delete();
    if (peer_garbage) begin
      peer_garbage = 1'b0;
      for (int p = 0; p < 3; p++) begin
        peer_tvalid[p] = 1'b0;
      end
    end
    for (int p = 0; p < 3; p++) begin
      for (int n = peer_head[p]; n < peer_tail[p]; n++) begin
        peer_buffer[p][n % PEER_BUFFER].release_beat = 0;
      end
    end
  endfunction

  task automatic core_reset_pulse(input int cycles = RESET_CORE);
    @(negedge clk);
    core_reset_begin();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Returns in the first fabric cycle after the reset has ended, which is
  // the third rising hclk edge after the release; the bus stays idle till then.
  task automatic fabric_reset_pulse(input int cycles = RESET_HCLK);
    hresetn = 1'b0;
    ahb_idle();
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn       = 1'b1;
    fabric_config = reset_config();
    repeat (3) @(posedge hclk);
    @(negedge hclk);
  endtask

  // Both resets at one instant, each held for its own minimum
  task automatic both_reset_pulse();
    @(negedge clk);
    core_reset_begin();
    hresetn = 1'b0;
    ahb_idle();
    fork
      begin
        repeat (RESET_CORE) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_HCLK) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        repeat (3) @(posedge hclk);
        @(negedge hclk);
      end
    join
    fabric_config = reset_config();
  endtask

  // rst_n falls and rises the given fractions of a period after a rising
  // edge, so that the reset synchronizers see both edges between clock edges
  task automatic phase_reset_pulse(input real fall, input real rise);
    @(posedge clk);
    #(fall * core_period_ns);
    core_reset_begin();
    repeat (RESET_CORE) @(posedge clk);
    #(rise * core_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_host_beats(input longint beats);
    while (host_beats_total < beats) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_drained(input int tiles, input int limit = 20000);
    longint start;
    start = cycle;
    while ((egress_tiles_done < tiles) || (dense_tiles_done < tiles)) begin
      @(negedge clk);
      if (cycle - start == limit) begin
        fail($sformatf("%0d tiles not drained after %0d cycles", tiles, limit));
        stop_requested = 1'b1;
      end
    end
  endtask

  // One process prepares the tiles up to prepare_target, each once its slot
  // is free, so the reference code exists once.

  initial begin : preparer
    int k;
    forever begin
      wait (epoch_active && (epoch_tiles_prepared < prepare_target));
      k = epoch_tiles_prepared;
      if ((k < RING) || ((egress_tiles_done > k - RING) && (dense_tiles_done > k - RING))) begin
        compute_tile(k);
      end else begin
        @(negedge clk);
      end
    end
  end

  task automatic prepare_tiles(input int tiles);
    prepare_target = epoch_tiles_prepared + tiles;
  endtask

  task automatic run_tiles(input int tiles);
    prepare_target = prepare_target + tiles;
    wait_drained(prepare_target);
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------
  task automatic report_throughput(input int first, input int last);
    longint cycles;
    real    elements_per_cycle;
    real    ratio;
    if (!tile_begin_cycle.exists(first) || !tile_end_cycle.exists(last)) begin
      fail("throughput window not recorded");
      return;
    end
    cycles             = tile_end_cycle[last] - tile_begin_cycle[first] + 1;
    elements_per_cycle = real'((last - first + 1) * TILE_ELEMENTS) / real'(cycles);
    ratio              = elements_per_cycle / real'(4 * LANES);
    $display("INFO tiles %0d to %0d: %0d beats in %0d cycles, host held off for %0d cycles", first, last,
             (last - first + 1) * TILE_BEATS, cycles, stall_cycles);
    $display("FIGURE elements_per_cycle %0.4f", elements_per_cycle);
    $display("FIGURE lanes %0d", LANES);
    if (ratio < 0.999) begin
      fail($sformatf("throughput %0.4f elements per cycle is below 0.999 of %0d", elements_per_cycle, 4 * LANES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Defaults
  // ---------------------------------------------------------------------------
  task automatic set_defaults();
    watchdog_cycles   = 60000;
    gradient_mode     = GRADIENT_NORMAL;
    gradient_top      = 121;
    cluster_slice     = 2;
    first_beat_lanes  = 8;
    extra_tlast_tile  = -1;
    peer_enable       = 1'b1;
    host_gap_mode     = GAP_NONE;
    egress_ready_mode = READY_ALWAYS;
    dense_ready_mode  = READY_ALWAYS;
    for (int n = 0; n < 8; n++) begin
      tile_shift[n] = 0;
      tile_gap[n]   = 0;
    end
    for (int p = 0; p < 3; p++) begin
      peer_mode[p] = PEER_CAP;
      peer_lead[p] = 0;
      peer_gap[p]  = 6;
    end
    pause_stream = 0;
    pause_head   = -1;
    fabric_config = reset_config();
    core_config   = reset_config();
  endtask

  // A test of a comma list starts from the state of a test run alone. The
  // peers would otherwise go on sending the flits that the previous test
  // left queued, and the engine holds them as words of a later tile.
  function automatic void clear_bench();
    judging      = 1'b0;
    epoch_active = 1'b0;
    host_queue.delete();
    host_dummy   = 1'b0;
    host_tvalid  = 1'b0;
    host_tlast   = 1'b0;
    host_fire    = 1'b0;
    host_idle    = 0;
    peer_garbage = 1'b0;
    for (int p = 0; p < 3; p++) begin
      peer_tvalid[p]    = 1'b0;
      peer_tlast[p]     = 1'b0;
      peer_tdata[p]     = '0;
      peer_fire[p]      = 1'b0;
      peer_idle[p]      = 0;
      peer_last_tile[p] = '0;
      peer_flits[p]     = 0;
      peer_head[p]      = 0;
      peer_tail[p]      = 0;
    end

    // Ready patterns and figures
    egress_run    = 0;
    egress_level  = 1'b1;
    dense_run     = 0;
    dense_level   = 1'b1;
    stall_run     = 0;
    stall_cycles  = 0;
    latency_max   = 0;
    latency_min   = 1000000;
    latency_count = 0;
    follow_max    = 0;
    follow_count  = 0;
  endfunction

  function automatic engine_config_t random_rank(engine_config_t config_value);
    logic [1:0] order [4];
    logic [1:0] swap;
    int         pick;
    for (int n = 0; n < 4; n++) begin
      order[n] = 2'(n);
    end
    for (int n = 3; n > 0; n--) begin
      pick        = data_rand(n + 1);
      swap        = order[n];
      order[n]    = order[pick];
      order[pick] = swap;
    end
    config_value.rank_local = order[0];
    config_value.rank_peer0 = order[1];
    config_value.rank_peer1 = order[2];
    config_value.rank_peer2 = order[3];
    return config_value;
  endfunction

  // Both resets from power-on, each at its minimum length, then an access in
  // the first fabric cycle after the later release
  task automatic power_on();
    judging         = 1'b1;
    rst_n           = 1'b0;
    hresetn         = 1'b0;
    core_reset_fall = rising_edges;
    fork
      begin
        repeat (RESET_CORE) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_HCLK) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        repeat (3) @(posedge hclk);
        @(negedge hclk);
      end
    join
    check_register(REG_ID, ENGINE_ID_VALUE, 32'hFFFF_FFFF, "ID after power-on", 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic test_selftest();
    int          histogram [32];
    engine_config_t config_value;
    estimator_state_t state;
    config_value = reset_config();

    // FP32 addition
    if (fp32_add(32'h3F80_0000, 32'h3F80_0000) != 32'h4000_0000) fail("1 + 1");
    if (fp32_add(32'h3F80_0000, 32'h3380_0000) != 32'h3F80_0000) fail("1 + 2^-24 ties to even");
    if (fp32_add(32'h3F80_0001, 32'h3380_0000) != 32'h3F80_0002) fail("odd + half ulp rounds up");
    if (fp32_add(32'h3F80_0000, 32'hBF80_0000) != 32'h0000_0000) fail("x + -x is +0");
    if (fp32_add(32'h8000_0000, 32'h8000_0000) != 32'h8000_0000) fail("-0 + -0 is -0");
    if (fp32_add(32'h7F80_0000, 32'hFF80_0000) != FP32_QNAN) fail("inf - inf");
    if (fp32_add(32'h7F80_0001, 32'h3F80_0000) != FP32_QNAN) fail("NaN input");
    if (fp32_add(32'h7F7F_FFFF, 32'h7F7F_FFFF) != 32'h7F80_0000) fail("overflow");
    if (fp32_add(32'h00C0_0000, 32'h8080_0000) != 32'h0000_0000) fail("tiny positive flushes");
    if (fp32_add(32'h80C0_0000, 32'h0080_0000) != 32'h8000_0000) fail("tiny negative flushes");
    if (fp32_add(32'h0000_0001, 32'h3F80_0000) != 32'h3F80_0000) fail("subnormal input");
    if (fp32_add(32'h8000_0001, 32'h0000_0000) != 32'h0000_0000) fail("subnormal plus zero");
    if (fp32_add(32'h4B80_0000, 32'h3F80_0000) != 32'h4B80_0000) fail("2^24 + 1 ties to even");

    // BF16 conversions
    if (fp32_to_bf16(32'h3F80_8000) != 16'h3F80) fail("bf16 tie down");
    if (fp32_to_bf16(32'h3F81_8000) != 16'h3F82) fail("bf16 tie up");
    if (fp32_to_bf16(32'h3F80_8001) != 16'h3F81) fail("bf16 above half");
    if (fp32_to_bf16(32'h7F7F_FFFF) != 16'h7F80) fail("bf16 to infinity");
    if (fp32_to_bf16(32'h7F80_0001) != 16'h7FC0) fail("bf16 NaN");
    if (bf16_to_fp32(16'h8001) != 32'h8000_0000) fail("bf16 subnormal");
    if (bf16_to_fp32(16'h4049) != 32'h4049_0000) fail("bf16 widening");

    // Selection, buckets, estimator
    if (!is_selected(32'hBC00_0000, 15'h3C00)) fail("selection at the threshold");
    if (is_selected(32'h3BFF_FFFF, 15'h3C00)) fail("selection below the threshold");
    if (!is_selected(32'h7FC0_0000, 15'h7F00)) fail("NaN selected");
    if (bucket_of(32'h3F80_0000, 8'h70) != 15) fail("bucket of 1.0");
    if (bucket_of(32'h0000_0000, 8'h70) != 0) fail("bucket of zero");
    if (bucket_of(32'h7F80_0000, 8'h70) != 31) fail("bucket of inf");
    for (int b = 0; b < 32; b++) begin
      histogram[b] = 0;
    end
    histogram[15] = 300;
    state.current = 15'h3C00;
    state.low_run = 0;
    state = estimator_update(state, histogram, config_value);
    if (state.current != 15'h3CE0) fail($sformatf("estimator step up gives %04h", state.current));
    histogram[15] = 100;
    state.current = 15'h3F80;
    state = estimator_update(state, histogram, config_value);
    if ((state.current != 15'h3F80) || (state.low_run != 1)) fail("estimator waits before lowering");
    state.low_run = 3;
    state = estimator_update(state, histogram, config_value);
    if (state.current != 15'h3F80 - 15'd480) fail($sformatf("estimator lowers to %04h", state.current));

    // Positions and tiles
    if (element_of(2, 4095) != 16383 - 8) fail("element of slice 2 offset 4095");
    for (int e = 0; e < TILE_ELEMENTS; e = e + 97) begin
      if (element_of(slice_of(e), offset_of(e)) != e) fail("element round trip");
    end
    if (tile_distance(18'h00000, 18'h3FFFF) != 1) fail("tile distance across the wrap");
    if (tile_add(18'h3FFFF, 2) != 18'h00001) fail("tile add across the wrap");
  endtask

  task automatic test_workload();
    engine_config_t config_value;
    watchdog_cycles = 12000;
    config_value            = random_rank(reset_config());
    config_value.tile_start = 18'(data_rand(TILE_MODULUS));
    peer_lead = '{0, -24, 40};
    peer_gap  = '{12, 14, 10};
    power_on();
    bring_up(config_value);
    run_tiles(6);
    report_throughput(0, 5);
    check_peer_tiles("after the workload");
    check_register(REG_CURRENT_TILE, 32'(tile_add(config_value.tile_start, 6)), 32'h0003_FFFF, "CURRENT_TILE");
    check_register(REG_CURRENT_THRESHOLD, 32'(estimator.current), 32'h0000_7FFF, "CURRENT_THRESHOLD");
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS");
  endtask

  task automatic test_latency();
    engine_config_t config_value;
    watchdog_cycles = 12000;
    config_value            = reset_config();
    config_value.tile_start = 18'(data_rand(TILE_MODULUS));
    gradient_mode = GRADIENT_PROBES;
    peer_mode     = '{PEER_LIGHT, PEER_NONE, PEER_LIGHT};
    peer_enable   = 1'b0;
    power_on();
    bring_up(config_value);
    check_peers_unseen("before any peer flit");
    prepare_tiles(3);
    while (egress_tiles_done < 3) begin
      @(negedge clk);
    end
    $display("INFO %0d probes measured, %0d to %0d cycles", latency_count, latency_min, latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_count < 40) begin
      fail($sformatf("only %0d latency probes measured", latency_count));
    end
    if (latency_max > 20) begin
      fail($sformatf("latency %0d cycles is above 20", latency_max));
    end
    peer_enable = 1'b1;
    wait_drained(3);
    check_peer_tiles("after the latency probes");
  endtask

  task automatic test_egress_block();
    localparam int  DRAIN_LIMIT = 100;
    engine_config_t config_value;
    int             first_tile;
    longint         release_cycle;
    watchdog_cycles = 16000;
    config_value            = reset_config();
    config_value.tile_start = 18'(data_rand(TILE_MODULUS));
    gradient_mode = GRADIENT_BURSTS;
    peer_mode     = '{PEER_RANDOM, PEER_RANDOM, PEER_RANDOM};
    power_on();
    bring_up(config_value);
    egress_ready_mode = READY_BLOCKED;
    fork
      run_tiles(4);
      begin
        wait_host_beats(epoch_base_beats + 1);
        wait_cycles(TILE_BEATS + 700);
        egress_ready_mode = READY_ALWAYS;

        // Tile 0 is held in the egress buffers, at most 64 words a slice,
        // and the packer reads one word per cycle from each buffer
        release_cycle = cycle;
        while (egress_tiles_done == 0) begin
          @(negedge clk);
        end
        $display("INFO tile 0 left the egress %0d cycles after the block", cycle - release_cycle);
        if (cycle - release_cycle > DRAIN_LIMIT) begin
          fail($sformatf("tile 0 left the egress %0d cycles after the block, limit %0d", cycle - release_cycle,
                         DRAIN_LIMIT));
        end
        wait_host_beats(epoch_base_beats + 2 * TILE_BEATS + 90);
        egress_ready_mode = READY_BLOCKED;
        wait_cycles(TILE_BEATS + 100);
        egress_ready_mode = READY_ODD_RUNS;
      end
    join
    check_peer_tiles("after the egress blocks");

    // Pairs crowd the last beats of slice 0. With the egress blocked from
    // late in one tile, slice 0 runs out of egress credits in the next tile
    // while the other slices still hold credits, so it stalls alone.
    gradient_mode     = GRADIENT_CLUSTER;
    cluster_slice     = 0;
    egress_ready_mode = READY_ALWAYS;
    first_tile        = epoch_tiles_prepared;
    fork
      run_tiles(3);
      begin
        wait_host_beats(epoch_base_beats + longint'(first_tile * TILE_BEATS + 400));
        egress_ready_mode = READY_BLOCKED;
        wait_host_beats(epoch_base_beats + longint'((first_tile + 1) * TILE_BEATS + 440));
        wait_cycles(400);
        egress_ready_mode = READY_ALWAYS;
      end
    join
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS after slice 0 stalled alone");
  endtask

  task automatic test_tile_order();
    engine_config_t config_value;
    watchdog_cycles = 16000;
    config_value            = random_rank(reset_config());
    config_value.tile_start = 18'(data_rand(TILE_MODULUS));
    gradient_mode     = GRADIENT_CLUSTER;
    cluster_slice     = 1 + data_rand(3);
    peer_lead         = '{-TILE_BEATS, -TILE_BEATS + 30, -TILE_BEATS + 60};
    peer_gap          = '{2, 2, 2};
    egress_ready_mode = READY_ODD_RUNS;
    power_on();
    bring_up(config_value);
    run_tiles(4);
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS");
    check_peer_tiles("with the peers a tile ahead");

    // Peers two tiles ahead and one slice at a time. The first slice of each
    // tile finds the previous tile still in its FIFO, so one FIFO per peer
    // fills to its depth while the unpacker has more words for it, and the
    // first slice rotates so that all twelve do over four tiles.
    peer_mode = '{PEER_BLOCKS, PEER_BLOCKS, PEER_BLOCKS};
    peer_lead = '{-2 * TILE_BEATS, -2 * TILE_BEATS, -2 * TILE_BEATS};
    run_tiles(5);
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS after the peer FIFOs filled");
    check_peer_tiles("after the peer FIFOs filled");
  endtask

  // A tile_start_load kept while the banks clear after a core reset, with
  // TILE_START and THRESHOLD_INIT written after it; the load must use the
  // values that the core held when it arrived
  task automatic kept_load_run();
    logic [17:0] first_tile;
    logic [17:0] later_tile;
    logic [14:0] first_threshold;
    logic [14:0] later_threshold;
    longint      release_cycle;
    first_threshold = 15'h3B00;
    later_threshold = 15'h3A00;
    ahb_write(REG_THRESHOLD_INIT, 32'(first_threshold));
    fabric_config.threshold_init = first_threshold;

    // Every write lands inside the 256 cycles of clearing after the release
    core_reset_pulse();
    release_cycle = cycle;
    first_tile    = tile_add(epoch_start_tile, epoch_tiles_prepared + 1 + data_rand(100));
    later_tile    = tile_add(first_tile, 1000 + data_rand(1000));
    ahb_write(REG_TILE_START, 32'(first_tile), 1'b1);
    fabric_config.tile_start = first_tile;
    core_config              = fabric_config;
    @(negedge clk);
    host_dummy  = 1'b0;
    host_tvalid = 1'b0;
    host_fire   = 1'b0;
    begin_epoch(first_tile);
    ahb_write(REG_CONTROL, 32'h0000_0001);
    ahb_write(REG_TILE_START, 32'(later_tile));
    ahb_write(REG_THRESHOLD_INIT, 32'(later_threshold));
    if (cycle - release_cycle >= 256) begin
      fail($sformatf("writes after the load command ended %0d cycles after the release, after the clearing",
                     cycle - release_cycle));
    end
    fabric_config.tile_start     = later_tile;
    fabric_config.threshold_init = later_threshold;

    poll_register(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS core_ready and started after a kept load");
    check_register(REG_CURRENT_TILE, 32'(first_tile), 32'h0003_FFFF, "CURRENT_TILE after a kept load");
    check_register(REG_CURRENT_THRESHOLD, 32'(first_threshold), 32'h0000_7FFF,
                   "CURRENT_THRESHOLD after a kept load");
    run_tiles(2);
    check_register(REG_CURRENT_TILE, 32'(tile_add(first_tile, 2)), 32'h0003_FFFF,
                   "CURRENT_TILE two tiles after a kept load");
  endtask

  // Core reset 1 to 6 cycles after peer 0 begins a tile, with the peers
  // stopped over the reset; PEERn_TILE must not show a flit from before it
  task automatic peer_reset_status_run();
    logic [17:0] tile;
    logic [31:0] word;
    longint      release_cycle;
    tile = tile_add(epoch_start_tile, epoch_tiles_prepared + 1);
    prepare_tiles(3);
    wait ((peer_flits[0] > 0) && (peer_last_tile[0] == tile));
    wait_cycles(data_rand(6));

    // The offered flits are withdrawn while peerN_tready is low, so none
    // arrives after the reset
    @(negedge clk);
    core_reset_begin();
    peer_enable = 1'b0;
    repeat (RESET_CORE) @(negedge clk);
    for (int p = 0; p < 3; p++) begin
      peer_tvalid[p] = 1'b0;
    end
    rst_n = 1'b1;
    release_cycle = cycle;

    while (cycle < release_cycle + 200) begin
      for (int p = 0; p < 3; p++) begin
        ahb_read(REG_PEER0_TILE + 32'(4 * p), word, 1'b1);
        if (word[31]) begin
          fail($sformatf("PEER%0d_TILE reads %08h %0d cycles after a core reset, with no flit since", p, word,
                         cycle - release_cycle));
        end
      end
    end

    peer_enable = 1'b1;
    for (int p = 0; p < 3; p++) begin
      poll_register(REG_PEER0_TILE + 32'(4 * p), 32'h8000_0000, 32'h8000_0000,
                    $sformatf("PEER%0d_TILE seen bit once the peers send again", p), 100);
    end
  endtask

  task automatic test_core_reset();
    engine_config_t config_value;
    logic [17:0]    restart_tile;
    longint         reset_end;
    watchdog_cycles = 20000;
    config_value                = random_rank(reset_config());
    config_value.tile_start     = 18'(data_rand(TILE_MODULUS));
    config_value.pair_cap       = 6'd40;
    config_value.target_count   = 15'd200;
    config_value.smooth_shift   = 3'd1;
    config_value.lower_window   = 4'd2;
    config_value.threshold_init = 15'h3B80;
    power_on();
    bring_up(config_value);

    // Traffic into tile 2, then the core alone is reset
    prepare_tiles(4);
    wait_host_beats(epoch_base_beats + 2 * TILE_BEATS + 300);
    restart_tile = tile_add(config_value.tile_start, 4);
    core_reset_pulse();
    reset_end = cycle;
    ahb_write(REG_TILE_START, 32'(restart_tile), 1'b1);
    check_register(REG_PAIR_CAP, 32'(config_value.pair_cap), 32'h0000_003F, "PAIR_CAP after core reset");
    poll_register(REG_STATUS, 32'h0000_0004, 32'h0000_0006, "STATUS core_reset_seen, not started");
    poll_register(REG_CURRENT_THRESHOLD, 32'h0000_3C00, 32'h0000_7FFF, "CURRENT_THRESHOLD after core reset");

    // The host keeps offering beats; none may be taken before the load
    while (cycle < reset_end + 900) begin
      @(negedge clk);
    end
    check_register(REG_STATUS, 32'h0000_0005, 32'h0000_0007, "STATUS before the load");
    check_register(REG_TILE_START, 32'(restart_tile), 32'h0003_FFFF, "TILE_START written during the reload");
    start_tiles(restart_tile);
    run_tiles(3);
    check_register(REG_STATUS, 32'h0000_00F7, 32'h0000_01F7, "STATUS stale drops and core_reset_seen");
    ahb_write(REG_CONTROL, 32'h0000_0002);
    poll_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F7, "STATUS after clear_status");

    // Load fields of a kept command, then the peers' status after a reset
    kept_load_run();
    peer_reset_status_run();
  endtask

  // Core resets at six phases of the clock, each in mid-tile with the host
  // and every peer offering a transfer that the engine is ready to take. The
  // peers then send all they hold back to back, into the release as well.
  task automatic test_port_reset();
    engine_config_t config_value;
    real            fall [6] = '{0.10, 0.30, 0.45, 0.60, 0.80, 0.95};
    real            rise [6] = '{0.70, 0.20, 0.90, 0.40, 0.05, 0.55};
    int             waited;
    logic           offered;
    logic [17:0]    tile;
    watchdog_cycles = 30000;
    config_value                = random_rank(reset_config());
    config_value.tile_start     = 18'(data_rand(TILE_MODULUS));
    config_value.threshold_init = 15'h3B80;
    peer_gap                    = '{0, 0, 0};
    both_reset_pulse();
    check_register(REG_ID, ENGINE_ID_VALUE, 32'hFFFF_FFFF, "ID after both resets", 1'b1);
    bring_up(config_value);

    for (int n = 0; n < 6; n++) begin
      prepare_tiles(2);
      wait_host_beats(epoch_base_beats + 40 + 30 * n);
      waited  = 0;
      offered = 1'b0;
      while (!offered && (waited < 2000)) begin
        @(negedge clk);
        waited  = waited + 1;
        offered = host_tvalid && host_tready;
        for (int p = 0; p < 3; p++) begin
          offered = offered && peer_tvalid[p] && peer_tready[p];
        end
      end
      if (!offered) begin
        fail($sformatf("reset %0d: host and peers never offered and ready together", n));
      end
      phase_reset_pulse(fall[n], rise[n]);
      start_tiles(tile_add(epoch_start_tile, epoch_tiles_prepared + 1 + data_rand(100)));
    end

    // Last reset: once the old flits are gone, the peers offer flits of the
    // next tiles through the release, so that the first flit taken after the
    // reset counts in the results
    waited = 0;
    while ((peer_tail[0] > peer_head[0]) || (peer_tail[1] > peer_head[1]) || (peer_tail[2] > peer_head[2])) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited == 4000) begin
        fail("peers still hold flits of the reset tiles");
        stop_requested = 1'b1;
      end
    end
    peer_lead = '{-2 * TILE_BEATS, -2 * TILE_BEATS, -2 * TILE_BEATS};
    tile      = tile_add(epoch_start_tile, epoch_tiles_prepared + 1 + data_rand(100));
    fork
      phase_reset_pulse(0.35, 0.65);
      begin
        wait (!rst_n);
        @(negedge clk);
        fabric_config.tile_start = tile;
        core_config              = fabric_config;
        begin_epoch(tile);
        prepare_tiles(2);
      end
    join
    ahb_write(REG_TILE_START, 32'(tile));
    @(negedge clk);
    host_dummy  = 1'b0;
    host_tvalid = 1'b0;
    host_fire   = 1'b0;
    ahb_write(REG_CONTROL, 32'h0000_0001);
    wait_drained(2);
  endtask

  task automatic test_threshold_gaps();
    engine_config_t config_value;
    watchdog_cycles = 40000;
    config_value                = reset_config();
    config_value.tile_start     = 18'(data_rand(TILE_MODULUS));
    config_value.target_count   = 15'd90;
    config_value.smooth_shift   = 3'd1;
    config_value.lower_window   = 4'd2;
    config_value.threshold_init = 15'h3B00;
    host_gap_mode = GAP_TILES;
    tile_gap      = '{0, 1, 2, 700, 3, 37, 260, 0};
    tile_shift    = '{0, 3, -2, 4, -3, 1, 0, 2};
    peer_mode     = '{PEER_RANDOM, PEER_LIGHT, PEER_RANDOM};
    power_on();
    bring_up(config_value);
    run_tiles(8);
    check_register(REG_CURRENT_THRESHOLD, 32'(estimator.current), 32'h0000_7FFF, "CURRENT_THRESHOLD");
    check_register(REG_CURRENT_TILE, 32'(tile_add(config_value.tile_start, 8)), 32'h0003_FFFF, "CURRENT_TILE");
    check_peer_tiles("after the threshold gaps");
    for (int k = 2; k < 8; k++) begin
      $display("INFO tile %0d threshold %04h", k, estimate_after[k - 2]);
    end

    // Histograms shaped so that the candidate bucket moves when a bucket
    // above 0 loses its counts or gains a lane's worth. The estimator
    // follows the candidate at once, and its state is read in the middle of
    // the next tile, after the update and before the following one.
    core_reset_pulse();
    config_value                = reset_config();
    config_value.hist_base      = 8'h00;
    config_value.target_count   = 15'd16128;
    config_value.smooth_shift   = 3'd0;
    config_value.lower_window   = 4'd1;
    config_value.threshold_init = 15'h0080;
    write_config(config_value);
    gradient_mode = GRADIENT_HISTOGRAM;
    host_gap_mode = GAP_NONE;
    peer_mode     = '{PEER_LIGHT, PEER_LIGHT, PEER_LIGHT};
    start_tiles(18'(data_rand(TILE_MODULUS)));
    prepare_tiles(6);
    for (int k = 0; k < 5; k++) begin
      wait_host_beats(epoch_base_beats + longint'((k + 1) * TILE_BEATS + TILE_BEATS / 2));
      check_register(REG_CURRENT_THRESHOLD, 32'(estimate_after[k]), 32'h0000_7FFF,
                     $sformatf("CURRENT_THRESHOLD after histogram tile %0d", k));
    end
    wait_drained(6);
    check_register(REG_CURRENT_THRESHOLD, 32'(estimator.current), 32'h0000_7FFF,
                   "CURRENT_THRESHOLD after the histogram tiles");

    // Sixteen tiles below a high threshold that falls slowly, so the count
    // of low tiles reaches 15 and must stay there for the last tile
    core_reset_pulse();
    config_value                = reset_config();
    config_value.threshold_init = 15'h7000;
    config_value.smooth_shift   = 3'd7;
    config_value.lower_window   = 4'd15;
    write_config(config_value);
    gradient_mode = GRADIENT_NORMAL;
    peer_mode     = '{PEER_NONE, PEER_NONE, PEER_NONE};
    start_tiles(18'(data_rand(TILE_MODULUS)));
    run_tiles(16);
    check_register(REG_CURRENT_THRESHOLD, 32'(estimator.current), 32'h0000_7FFF,
                   "CURRENT_THRESHOLD after sixteen low tiles");
  endtask

  // Threshold 0 selects every lane, so each slice reaches its cap of 63
  // pairs within beats 0 to 7 of a tile. The later beats need an egress
  // credit only for the end marker and must not hold the host.
  task automatic test_pair_burst();
    engine_config_t config_value;
    watchdog_cycles = 12000;
    config_value                = reset_config();
    config_value.tile_start     = 18'(data_rand(TILE_MODULUS));
    config_value.threshold_init = '0;
    config_value.target_count   = 15'h7FFF;
    config_value.smooth_shift   = 3'd7;
    config_value.lower_window   = 4'd15;
    config_value.hist_base      = '0;
    config_value.pair_cap       = 6'd63;
    peer_lead = '{-TILE_BEATS, -TILE_BEATS, -TILE_BEATS};
    power_on();
    bring_up(config_value);
    run_tiles(4);
    report_throughput(0, 3);
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS");
  endtask

  task automatic test_stalls();
    engine_config_t config_value;
    watchdog_cycles = 20000;
    config_value            = random_rank(reset_config());
    config_value.tile_start = 18'(data_rand(TILE_MODULUS));
    host_gap_mode     = GAP_SHORT;
    egress_ready_mode = READY_ODD_RUNS;
    dense_ready_mode  = READY_SHORT_RUNS;
    peer_mode         = '{PEER_RANDOM, PEER_CAP, PEER_RANDOM};
    power_on();
    bring_up(config_value);
    run_tiles(4);
    check_peer_tiles("after the stalls");
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS after the stalls");
  endtask

  task automatic test_last_offsets();
    engine_config_t config_value;
    watchdog_cycles = 12000;
    config_value            = random_rank(reset_config());
    config_value.tile_start = 18'(data_rand(TILE_MODULUS));
    peer_mode = '{PEER_LAST, PEER_LAST, PEER_LAST};
    peer_gap  = '{1, 1, 1};
    power_on();
    bring_up(config_value);
    run_tiles(5);
    report_throughput(0, 4);
    check_peer_tiles("after the last offsets");
  endtask

  task automatic test_tile_wrap();
    engine_config_t config_value;
    watchdog_cycles = 12000;
    config_value            = random_rank(reset_config());
    config_value.tile_start = 18'h3FFFE;
    peer_lead = '{-TILE_BEATS, 0, 20};
    power_on();
    bring_up(config_value);
    run_tiles(1);
    check_peer_tiles("at tile 3FFFE");
    run_tiles(3);
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS with no stale drop");
    check_register(REG_CURRENT_TILE, 32'h0000_0002, 32'h0003_FFFF, "CURRENT_TILE after the wrap");
    check_peer_tiles("after the wrap");
  endtask

  task automatic test_readout_race();
    engine_config_t config_value;
    watchdog_cycles = 16000;
    config_value            = random_rank(reset_config());
    config_value.tile_start = 18'(data_rand(TILE_MODULUS));
    gradient_mode = GRADIENT_SPARSE;
    peer_mode     = '{PEER_DRIBBLE, PEER_LIGHT, PEER_LIGHT};
    peer_gap      = '{9, 3, 3};
    power_on();
    bring_up(config_value);
    run_tiles(4);
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS with no stale drop");
    check_peer_tiles("after the readout race");

    // Three-term sums whose BF16 rounding depends on a low fraction bit of
    // the accumulated word
    peer_mode = '{PEER_ROUND, PEER_ROUND, PEER_ROUND};
    run_tiles(2);

    // Sums that cancel to zero in the rank 2 and 3 adder alone, with the
    // local stream at rank 0 so that two peers hold those ranks
    config_value.rank_local = 2'd0;
    config_value.rank_peer0 = 2'd2;
    config_value.rank_peer1 = 2'd1;
    config_value.rank_peer2 = 2'd3;
    ahb_write(REG_RANK, rank_word(config_value));
    fabric_config = config_value;
    core_config   = config_value;
    peer_mode = '{PEER_PAIRED, PEER_PAIRED, PEER_PAIRED};
    run_tiles(2);

    // A new epoch of local pair runs, with peers that send only end markers
    // a tile ahead. Each tile starts late, so the readout waits at group 0
    // for the local pair of beat 0.
    core_reset_pulse();
    gradient_mode = GRADIENT_FOLLOW;
    peer_mode     = '{PEER_NONE, PEER_NONE, PEER_NONE};
    peer_lead     = '{-TILE_BEATS, -TILE_BEATS, -TILE_BEATS};
    peer_gap      = '{2, 2, 2};
    host_gap_mode = GAP_TILES;
    tile_gap      = '{60, 520, 0, 0, 0, 0, 0, 0};
    start_tiles(18'(data_rand(TILE_MODULUS)));
    run_tiles(2);
    $display("INFO %0d dense beats left at most %0d cycles after their host beats", follow_count, follow_max);
    if (follow_count != 4 * FOLLOW_RUNS) begin
      fail($sformatf("%0d dense beats timed, expected %0d", follow_count, 4 * FOLLOW_RUNS));
    end
    check_peer_tiles("after the local pair runs");
  endtask

  // One stream of each slice pauses in mid-tile, one tile at a time, while
  // the other streams show heads beyond it or have ended. The readout may
  // read every word below the merge floor: the paused stream bounds it by the
  // offset after its last pop, and a head waiting at PAUSE_OFFSET by its own
  // offset. So the dense port must send every beat below the floor's beat
  // during the pause, and none beyond it.
  task automatic test_merge_floor();
    localparam int  PAUSE_BEAT = PAUSE_OFFSET / 8;
    localparam int  CHECK_BEAT = 480;
    int             streams [7] = '{2, 1, 2, 3, 0, 3, 3};
    int             heads   [7] = '{1, -1, -1, -1, -1, 0, 2};
    engine_config_t config_value;
    watchdog_cycles = 12000;
    config_value                = random_rank(reset_config());
    config_value.tile_start     = 18'(data_rand(TILE_MODULUS));
    config_value.threshold_init = 15'h3F80;
    config_value.smooth_shift   = 3'd7;
    config_value.lower_window   = 4'd15;
    gradient_mode = GRADIENT_PAUSE;
    peer_mode     = '{PEER_PAUSE, PEER_PAUSE, PEER_PAUSE};
    power_on();
    bring_up(config_value);

    foreach (streams[k]) begin
      pause_stream = streams[k];
      pause_head   = heads[k];
      prepare_tiles(1);
      wait_host_beats(epoch_base_beats + longint'(k * TILE_BEATS + CHECK_BEAT));
      if ((dense_tiles_done != k) || (dense_beat != PAUSE_BEAT)) begin
        fail($sformatf("tile %0d, stream %0d paused after offset %0d, head %0d waiting there: dense tile %0d beat %0d is next, expected tile %0d beat %0d",
                       k, pause_stream, PAUSE_OFFSET - 1, pause_head, dense_tiles_done, dense_beat, k,
                       PAUSE_BEAT));
      end
      wait_drained(prepare_target);
    end
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS after the paused streams");
    check_peer_tiles("after the paused streams");
  endtask

  // Fabric reset 2 and 3 hclk cycles into the data phase of a clear_status
  // write, then a tlast error during the reset; the command may act once,
  // ahead of the error, and never after it
  task automatic fabric_reset_command_run();
    longint start_beats;
    int     length;
    logic   marked;
    ahb_write(REG_CONTROL, 32'h0000_0002);
    poll_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F7, "STATUS before the held clear_status");
    start_beats = host_beats_total;
    prepare_tiles(4);

    for (int delay = 2; delay <= 3; delay++) begin
      wait_host_beats(start_beats + (delay - 1) * TILE_BEATS + 100);
      length = 40 + data_rand(61);
      marked = 1'b0;
      fork
        ahb_write(REG_CONTROL, 32'h0000_0002);
        begin
          wait (ahb_hsel && (ahb_htrans == 2'b10));
          @(posedge hclk);
          repeat (delay) @(posedge hclk);
          @(negedge hclk);
          fork
            fabric_reset_pulse(length);
            begin
              repeat (20) @(posedge hclk);
              @(negedge clk);
              for (int n = 1; (n < host_queue.size()) && !marked; n++) begin
                if (host_queue[n].beat != TILE_BEATS - 1) begin
                  host_queue[n].last = 1'b1;
                  marked             = 1'b1;
                end
              end
            end
          join
        end
      join
      if (!marked) begin
        fail("no host beat queued for the tlast error");
      end

      ahb_write(REG_PAIR_CAP, 32'd63);
      repeat (40) @(posedge hclk);
      check_register(REG_STATUS, 32'h0000_0103, 32'h0000_01F7,
                     $sformatf("STATUS after a fabric reset of %0d hclk cycles %0d cycles into a clear_status",
                               length, delay));
      ahb_write(REG_CONTROL, 32'h0000_0002);
      poll_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F7, "STATUS after clear_status");
    end
    wait_drained(prepare_target);
  endtask

  // Reset swept across a configuration transfer; kind 0 core, 1 fabric,
  // 2 both, 3 core across the load command
  task automatic sweep_episode(input int kind, input int delay);
    logic [14:0] value;
    logic [14:0] expected;
    logic [31:0] readback;
    logic [17:0] tile;
    if (verbose) begin
      $display("INFO cycle %0d: reset kind %0d at %0d cycles into the transfer", cycle, kind, delay);
    end
    core_reset_pulse();
    wait_cycles(data_rand(8));
    tile = 18'(data_rand(TILE_MODULUS));
    if (kind == 3) begin
      wait_cycles(300);
      ahb_write(REG_TILE_START, 32'(tile));
      @(negedge clk);
      host_dummy  = 1'b0;
      host_tvalid = 1'b0;
      host_fire   = 1'b0;
    end
    value = 15'(1 + data_rand(32'h7FFE));
    fork
      begin
        if (kind == 3) begin
          ahb_write(REG_CONTROL, 32'h0000_0001);
        end else begin
          ahb_write(REG_THRESHOLD_INIT, 32'(value));
        end
      end
      begin
        wait (ahb_hsel && (ahb_htrans == 2'b10));
        @(negedge clk);
        repeat (delay) @(negedge clk);
        case (kind)
          1: fabric_reset_pulse();
          2: both_reset_pulse();
          default: begin
            core_reset_begin();

            // A load command held over the reset may act after it, so the
            // host offers nothing
            if (kind == 3) begin
              host_dummy  = 1'b0;
              host_tvalid = 1'b0;
              host_fire   = 1'b0;
            end
            repeat (RESET_CORE) @(negedge clk);
            rst_n = 1'b1;
          end
        endcase
        ahb_read(REG_THRESHOLD_INIT, readback, 1'b1);
      end
    join

    if (kind == 0) begin
      fabric_config.threshold_init = value;
    end
    expected = fabric_config.threshold_init;
    if (readback[14:0] != expected) begin
      fail($sformatf("reset kind %0d at %0d cycles into the transfer: THRESHOLD_INIT reads %04h, expected %04h",
                     kind, delay, readback[14:0], expected));
    end
    if (kind == 3) begin
      wait_cycles(400);
      check_register(REG_STATUS, 32'h0000_0004, 32'h0000_0004,
                     $sformatf("STATUS after a core reset %0d cycles into the load command", delay));
      check_peers_unseen("after a core reset");
    end

    // The core must use what the register reads back. A load repeated after
    // one that survived the reset is ignored, and both used the same tile.
    start_tiles(tile);
    if (verbose) begin
      logic [31:0] word;
      wait_cycles(200);
      ahb_read(REG_CURRENT_TILE, word);
      $display("INFO 200 cycles later CURRENT_TILE reads %08h", word);
    end
    poll_register(REG_CURRENT_THRESHOLD, 32'(expected), 32'h0000_7FFF,
                  $sformatf("CURRENT_THRESHOLD after reset kind %0d at %0d cycles", kind, delay), 20);
  endtask

  task automatic test_resets();
    engine_config_t config_value;
    int             span;
    watchdog_cycles = 80000;

    // Random start: no reset, garbage on the inputs
    rst_n        = 1'b1;
    hresetn      = 1'b1;
    host_dummy   = 1'b1;
    peer_garbage = 1'b1;
    wait_cycles(80);
    both_reset_pulse();
    check_register(REG_ID, ENGINE_ID_VALUE, 32'hFFFF_FFFF, "ID after both resets", 1'b1);
    check_config(reset_config());
    check_register(REG_TILE_START, 32'h0, 32'h0003_FFFF, "TILE_START after both resets");

    // Fabric reset alone in mid-traffic; the programmed values equal the
    // reset values, so the traffic must not notice
    config_value            = reset_config();
    config_value.tile_start = 18'(data_rand(TILE_MODULUS));
    write_config(config_value);
    start_tiles(config_value.tile_start);
    fork
      run_tiles(3);
      begin
        wait_host_beats(epoch_base_beats + TILE_BEATS + 300);
        fabric_reset_pulse();
        check_register(REG_ID, ENGINE_ID_VALUE, 32'hFFFF_FFFF, "ID after fabric reset", 1'b1);
        check_config(reset_config());
        check_register(REG_TILE_START, 32'h0, 32'h0003_FFFF, "TILE_START after fabric reset");
        poll_register(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS after fabric reset");
      end
    join

    // Fabric resets while a clear_status write is held, in mid-traffic
    fabric_reset_command_run();

    // New values while idle, then a core reset in mid-traffic; the core must
    // reload them without another write
    config_value                = random_rank(reset_config());
    config_value.pair_cap       = 6'd17;
    config_value.target_count   = 15'd150;
    config_value.smooth_shift   = 3'd3;
    config_value.lower_window   = 4'd1;
    config_value.hist_base      = 8'h6C;
    config_value.threshold_init = 15'h3A00;
    write_config(config_value);
    check_config(config_value);
    core_config = fabric_config;
    run_tiles(1);
    prepare_tiles(2);
    wait_host_beats(host_beats_total + 200);
    core_reset_pulse();
    check_register(REG_PAIR_CAP, 32'd17, 32'h0000_003F, "PAIR_CAP after core reset", 1'b1);
    wait_cycles(300);
    start_tiles(tile_add(epoch_start_tile, epoch_tiles_prepared + 1 + data_rand(100)));
    run_tiles(2);

    // Both resets in mid-traffic
    prepare_tiles(2);
    wait_host_beats(epoch_base_beats + 300);
    both_reset_pulse();
    check_register(REG_ID, ENGINE_ID_VALUE, 32'hFFFF_FFFF, "ID after both resets", 1'b1);
    check_config(reset_config());
    start_tiles(tile_add(epoch_start_tile, epoch_tiles_prepared + 1 + data_rand(100)));
    run_tiles(1);

    // Each reset in each cycle of a configuration transfer
    span = int'(transfer_cycles) + 4;
    $display("INFO a THRESHOLD_INIT write takes %0d core cycles; sweeping %0d start points", transfer_cycles, span);
    for (int delay = 0; delay < span; delay++) begin
      sweep_episode(0, delay);
      sweep_episode(1, delay);
      if (delay % 2 == 0) begin
        sweep_episode(2, delay);
      end
      if (delay % 3 == 0) begin
        sweep_episode(3, delay);
      end
    end
  endtask

  task automatic test_special();
    engine_config_t config_value;
    watchdog_cycles = 30000;

    // Zero threshold, cap 1, special values, skewed peers, backpressure
    config_value                = random_rank(reset_config());
    config_value.tile_start     = 18'(data_rand(TILE_MODULUS));
    config_value.threshold_init = 15'h0000;
    config_value.pair_cap       = 6'd1;
    config_value.target_count   = 15'd400;
    gradient_mode     = GRADIENT_SPECIAL;
    peer_mode         = '{PEER_SPECIAL, PEER_SPECIAL, PEER_SPECIAL};
    peer_lead         = '{-200, 0, 300};
    host_gap_mode     = GAP_SHORT;
    dense_ready_mode  = READY_RANDOM;
    egress_ready_mode = READY_SHORT_RUNS;
    power_on();
    bring_up(config_value);
    run_tiles(3);
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS with host gaps");

    // Unmapped addresses
    ahb_write(32'h0000_0030, 32'hFFFF_FFFF);
    check_register(32'h0000_0030, 32'h0, 32'hFFFF_FFFF, "unmapped 0x30");
    check_register(32'h0000_0080, 32'h0, 32'hFFFF_FFFF, "unmapped 0x80");

    // Cap 0
    config_value.pair_cap = 6'd0;
    ahb_write(REG_PAIR_CAP, 32'h0);
    fabric_config = config_value;
    core_config   = config_value;
    run_tiles(2);
    check_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F3, "STATUS with pair cap 0");

    // Cap 63, new ranks, sums whose value depends on the order
    config_value          = random_rank(config_value);
    config_value.pair_cap = 6'd63;
    ahb_write(REG_PAIR_CAP, 32'd63);
    ahb_write(REG_RANK, rank_word(config_value));
    fabric_config = config_value;
    core_config   = config_value;
    check_config(config_value);
    gradient_mode    = GRADIENT_CANCEL;
    peer_mode        = '{PEER_CANCEL, PEER_CANCEL, PEER_CANCEL};
    peer_lead        = '{0, 100, -100};
    extra_tlast_tile = epoch_tiles_prepared + 1;
    run_tiles(2);
    check_register(REG_STATUS, 32'h0000_0107, 32'h0000_01F7, "STATUS tlast_error");
    ahb_write(REG_CONTROL, 32'h0000_0002);
    poll_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F7, "STATUS after clear_status");
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset over the reload after a core reset
  // ---------------------------------------------------------------------------
  // A CONTROL write of tile_start_load and clear_status is held when rst_n
  // falls, and hresetn falls close to the rise of rst_n, so the reload and
  // the held vector meet a fabric in reset. The command then acts once after
  // the reload or not at all, depending on whether the write reached the
  // hold before the reload did. When it acts, the banks clear within the
  // fabric reset and a tlast error follows, which no clear_status may undo.
  task automatic reload_reset_episode(input int delay, input int offset, input int length);
    localparam real FABRIC_PERIOD_NS = 2.0;
    int          core_length;
    longint      release_cycle;
    logic        loaded;
    logic        marked;
    logic [31:0] expected;
    core_length = RESET_CORE + data_rand(5);
    loaded      = 1'b0;
    marked      = 1'b0;
    fork
      ahb_write(REG_CONTROL, 32'h0000_0003);
      begin
        // rst_n in the data phase
        wait (ahb_hsel && (ahb_htrans == 2'b10));
        @(posedge hclk);
        repeat (delay) @(posedge hclk);
        @(negedge clk);

        // The held load may act after the reset, so the host offers nothing
        // until the new epoch is set up
        core_reset_begin();
        host_dummy  = 1'b0;
        host_tvalid = 1'b0;
        host_fire   = 1'b0;
        fork
          begin
            repeat (core_length) @(negedge clk);
            rst_n         = 1'b1;
            release_cycle = cycle;
            core_config   = fabric_config;
            begin_epoch(fabric_config.tile_start);
            prepare_tiles(1);

            // Tlast error once the banks are clear
            while (!host_tready && (cycle - release_cycle < 1000)) begin
              @(negedge clk);
            end
            loaded = host_tready;
            for (int n = 1; loaded && (n < host_queue.size()) && !marked; n++) begin
              if (host_queue[n].beat != TILE_BEATS - 1) begin
                host_queue[n].last = 1'b1;
                marked             = 1'b1;
              end
            end
          end
          // hresetn against the rise of rst_n
          begin
            #(real'(core_length) * core_period_ns + real'(offset) * FABRIC_PERIOD_NS);
            fabric_reset_pulse(length);
          end
        join
      end
    join
    if (loaded && !marked) begin
      fail("no host beat queued for the tlast error");
    end

    // Without the command: core_ready and core_reset_seen
    expected = loaded ? 32'h0000_0103 : 32'h0000_0005;
    $display("INFO reload_reset: rst_n %0d hclk cycles into the write, hresetn %0d from its rise for %0d, %s",
             delay, offset, length, loaded ? "load carried out" : "command lost");
    ahb_write(REG_PAIR_CAP, 32'd63);
    repeat (40) @(posedge hclk);
    check_register(REG_STATUS, expected, 32'h0000_01F7,
                   $sformatf("STATUS after a fabric reset over the reload (rst_n %0d hclk cycles into the held write, hresetn %0d from the rise of rst_n for %0d)",
                             delay, offset, length));
    if (!loaded) begin
      ahb_write(REG_CONTROL, 32'h0000_0001);
    end
    wait_drained(prepare_target);
    ahb_write(REG_CONTROL, 32'h0000_0002);
    poll_register(REG_STATUS, 32'h0000_0003, 32'h0000_01F7, "STATUS after clear_status");
  endtask

  task automatic test_reload_reset();
    int lengths [2] = '{170, 220};
    watchdog_cycles = 60000;
    power_on();
    bring_up(reset_config());
    for (int delay = 0; delay <= 2; delay++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        foreach (lengths[n]) begin
          reload_reset_episode(delay, offset, lengths[n]);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Held beat 0 under the pair cap
  // ---------------------------------------------------------------------------
  // Beat 0 of every tile selects the first lanes of slice 0 and the cap of
  // 2 keeps two of them, so each tile spends three of slice 0's credits
  // whatever the lanes. With the egress held only a few credits return,
  // and slice 0 holds the host once they run out.
  //
  // The reference frees a slot only when the egress and the dense port have
  // both sent its tile. The egress sends nothing here, so the tiles are
  // prepared against the dense port alone.
  task automatic held_beat_run(input int lanes, output longint accepted);
    localparam int HELD_CYCLES = 2000;
    engine_config_t config_value;
    longint         start;
    int             quiet;
    clear_bench();
    config_value                = reset_config();
    config_value.tile_start     = 18'd100;
    config_value.threshold_init = 15'h4000;
    config_value.target_count   = 15'h7FFF;
    config_value.smooth_shift   = 3'd7;
    config_value.lower_window   = 4'd15;
    config_value.hist_base      = 8'h80;
    config_value.pair_cap       = 6'd2;
    gradient_mode     = GRADIENT_FIRST_BEAT;
    first_beat_lanes  = lanes;
    peer_mode         = '{PEER_FEW, PEER_FEW, PEER_FEW};
    egress_ready_mode = READY_BLOCKED;
    power_on();
    bring_up(config_value);

    // Tiles until the host has been held HELD_CYCLES
    start = cycle;
    quiet = 0;
    while (quiet < HELD_CYCLES) begin
      if ((epoch_tiles_prepared < RING) || (dense_tiles_done > epoch_tiles_prepared - RING)) begin
        compute_tile(epoch_tiles_prepared);
      end
      @(negedge clk);
      quiet = host_tready ? 0 : quiet + 1;
      if (cycle - start > 25000) begin
        fail($sformatf("host not held after %0d beats with %0d lanes of beat 0 selected", epoch_beats, lanes));
        stop_requested = 1'b1;
        return;
      end
    end
    accepted = longint'(epoch_beats);
  endtask

  task automatic test_held_beat();
    longint all_lanes;
    longint two_lanes;
    watchdog_cycles = 60000;
    held_beat_run(8, all_lanes);
    held_beat_run(2, two_lanes);
    $display("INFO host held after %0d beats with 8 lanes of beat 0 selected, after %0d with 2", all_lanes,
             two_lanes);
    if (all_lanes != two_lanes) begin
      fail($sformatf("host held after %0d beats with 8 lanes of beat 0 selected and after %0d with 2, though the cap keeps 2 pairs in both",
                     all_lanes, two_lanes));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");

    // Tests separated by commas run one after another in the same run, each
    // from its own seed and defaults
    begin
      string names [$];
      int    first;
      first = 0;
      for (int n = 0; n <= test_name.len(); n++) begin
        if ((n == test_name.len()) || (test_name[n] == ",")) begin
          names.push_back(test_name.substr(first, n - 1));
          first = n + 1;
        end
      end

      foreach (names[t]) begin
        data_state   = DATA_START;
        timing_state = TIMING_START;
        for (int n = 0; n < names[t].len(); n++) begin
          data_state = random_step(data_state ^ 64'(names[t][n]));
        end
        data_state   = random_step(data_state ^ (64'(seed) << 20));
        timing_state = random_step(timing_state ^ data_state);
        clear_bench();
        set_defaults();
        test_begin = cycle;
        $display("INFO test %s seed %0d, core clock %0.3f ns", names[t], seed, core_period_ns);

        case (names[t])
          "selftest":       test_selftest();
          "workload":       test_workload();
          "latency":        test_latency();
          "egress_block":   test_egress_block();
          "tile_order":     test_tile_order();
          "core_reset":     test_core_reset();
          "port_reset":     test_port_reset();
          "resets":         test_resets();
          "threshold_gaps": test_threshold_gaps();
          "stalls":         test_stalls();
          "pair_burst":     test_pair_burst();
          "last_offsets":   test_last_offsets();
          "tile_wrap":      test_tile_wrap();
          "readout_race":   test_readout_race();
          "merge_floor":    test_merge_floor();
          "special":        test_special();
          "reload_reset":   test_reload_reset();
          "held_beat":      test_held_beat();
          default:          fail($sformatf("unknown test %s", names[t]));
        endcase
      end
    end
    finish_bench();
  end

endmodule
