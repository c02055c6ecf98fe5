// =============================================================================
// engine_smoke_tb.sv - short smoke test of the engine top
// =============================================================================

module engine_smoke_tb;
  import are_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #320 clk = !clk;
  always #1000 hclk = !hclk;

  logic                 host_tvalid = 1'b0;
  logic                 host_tlast  = 1'b0;
  logic [FLIT_BITS-1:0] host_tdata  = '0;
  logic                 host_tready;
  logic                 dense_tvalid;
  logic                 dense_tlast;
  logic [FLIT_BITS-1:0] dense_tdata;
  logic                 dense_tready = 1'b0;
  logic [PEERS-1:0]     peer_tvalid  = '0;
  logic [PEERS-1:0]     peer_tlast   = '0;
  logic [FLIT_BITS-1:0] peer_tdata [PEERS];
  logic [PEERS-1:0]     peer_tready;
  logic                 egress_tvalid;
  logic                 egress_tlast;
  logic [FLIT_BITS-1:0] egress_tdata;
  logic                 egress_tready = 1'b0;
  logic                 ahb_hsel      = 1'b0;
  logic                 ahb_hwrite    = 1'b0;
  logic [31:0]          ahb_haddr     = '0;
  logic [1:0]           ahb_htrans    = '0;
  logic [31:0]          ahb_hwdata    = '0;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic [31:0]          ahb_hrdata;
  logic [ENGINE_CHAINS-1:0] scan_out;

  initial begin
    for (int p = 0; p < PEERS; p++) begin
      peer_tdata[p] = '0;
    end
  end

  engine u_engine (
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  int last_stall = 0;

  task automatic ahb_transfer(input bit write, input logic [31:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge hclk);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    last_stall = 0;
    while (!ahb_hreadyout) begin
      last_stall++;
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    check(ahb_hresp == 1'b0, "hresp is OKAY");
    @(posedge hclk);
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, wdata, unused);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata);
    ahb_transfer(1'b0, address, '0, rdata);
  endtask

  task automatic ahb_expect(input logic [31:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    check(value == expected, $sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Host tiles
  // ---------------------------------------------------------------------------
  bit core_in_reset   = 1'b1;
  int host_beats_sent = 0;

  function automatic logic [15:0] random_bf16();
    logic [7:0] exponent;
    exponent = 8'(100 + $urandom_range(0, 50));
    return {1'($urandom_range(0, 1)), exponent, 7'($urandom_range(0, 127))};
  endfunction

  // Expected dense beats: the first pair_cap offsets of each quarter carry the
  // host value, every other offset reads zero
  logic [FLIT_BITS-1:0] expected_beats [$];
  int                   expected_caps  [$];

  task automatic send_tile(input int cap);
    logic [FLIT_BITS-1:0] beat;
    bit                   aborted;
    aborted = 1'b0;
    expected_caps.push_back(cap);
    for (int b = 0; b < BEATS_PER_TILE && !aborted; b++) begin
      for (int j = 0; j < 32; j++) begin
        beat[16*j +: 16] = random_bf16();
      end
      expected_beats.push_back(beat);
      @(negedge clk);
      host_tvalid = 1'b1;
      host_tdata  = beat;
      host_tlast  = (b == BEATS_PER_TILE - 1);
      while (!host_tready && !aborted) begin
        aborted = core_in_reset;
        @(negedge clk);
      end
      if (!aborted) begin
        @(posedge clk);
        host_beats_sent++;
      end
    end
    @(negedge clk);
    host_tvalid = 1'b0;
    host_tlast  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Peer end flits
  // ---------------------------------------------------------------------------
  task automatic send_peer_end(input int peer, input logic [TILE_BITS-1:0] tile);
    @(negedge clk);
    peer_tvalid[peer] = 1'b1;
    peer_tlast[peer]  = 1'b1;
    peer_tdata[peer]  = '0;
    peer_tdata[peer][511:480] = {6'b0, 4'b1111, tile, 4'd0};
    while (!peer_tready[peer]) begin
      @(negedge clk);
    end
    @(posedge clk);
    @(negedge clk);
    peer_tvalid[peer] = 1'b0;
    peer_tlast[peer]  = 1'b0;
  endtask

  // Peer pairs sit above the pair cap, so each dense word they reach holds
  // the one peer value and nothing local
  logic [15:0] peer_values [int];
  int          peer_tile_index = 0;

  task automatic send_peer_pairs(input int peer, input logic [TILE_BITS-1:0] tile, input int tile_index);
    @(negedge clk);
    peer_tvalid[peer] = 1'b1;
    peer_tlast[peer]  = 1'b0;
    peer_tdata[peer]  = '0;
    peer_tdata[peer][511:480] = {6'b0, 4'b0000, tile, 4'd10};
    for (int k = 0; k < 10; k++) begin
      logic [13:0] element;
      logic [15:0] pair_value;
      element    = 14'(32 * (100 + 16 * peer + k) + 8 * (k % 4) + peer);
      pair_value = random_bf16();
      peer_tdata[peer][48*k +: 48] = {tile, element, pair_value};
      peer_values[tile_index * 16384 + int'(element)] = pair_value;
    end
    while (!peer_tready[peer]) begin
      @(negedge clk);
    end
    @(posedge clk);
  endtask

  task automatic send_peer_ends(input logic [TILE_BITS-1:0] tile);
    fork
      send_peer_end(0, tile);
      send_peer_end(1, tile);
      send_peer_end(2, tile);
    join
  endtask

  task automatic send_peer_flits(input int peer, input logic [TILE_BITS-1:0] tile, input int tile_index);
    send_peer_pairs(peer, tile, tile_index);
    send_peer_end(peer, tile);
  endtask

  task automatic send_peer_tile(input logic [TILE_BITS-1:0] tile);
    fork
      send_peer_flits(0, tile, peer_tile_index);
      send_peer_flits(1, tile, peer_tile_index);
      send_peer_flits(2, tile, peer_tile_index);
    join
    peer_tile_index++;
  endtask

  // ---------------------------------------------------------------------------
  // Dense monitor
  // ---------------------------------------------------------------------------
  int dense_beat     = 0;
  int dense_tiles    = 0;
  int dense_index    = 0;
  int dense_errors   = 0;
  bit dense_checking = 1'b1;

  always @(negedge clk) begin
    dense_tready = ($urandom_range(0, 7) != 0);
    if (core_in_reset) begin
      dense_beat = 0;
    end else if (dense_tvalid && dense_tready) begin
      if (dense_checking && (expected_beats.size() != 0)) begin
        for (int s = 0; s < SLICES; s++) begin
          for (int l = 0; l < 8; l++) begin
            logic [15:0] expected;
            int          offset;
            offset   = dense_beat * 8 + l;
            expected = (offset < expected_caps[0]) ? expected_beats[0][128*s + 16*l +: 16] : 16'h0;
            if (peer_values.exists(dense_index * 16384 + dense_beat * 32 + 8 * s + l)) begin
              expected = peer_values[dense_index * 16384 + dense_beat * 32 + 8 * s + l];
            end
            if (dense_tdata[128*s + 16*l +: 16] != expected) begin
              dense_errors++;
            end
          end
        end
      end
      if (expected_beats.size() != 0) begin
        void'(expected_beats.pop_front());
      end
      if (dense_tlast != (dense_beat == BEATS_PER_TILE - 1)) begin
        dense_errors++;
      end
      dense_beat++;
      if (dense_beat == BEATS_PER_TILE) begin
        dense_beat = 0;
        dense_tiles++;
        dense_index++;
        if (expected_caps.size() != 0) begin
          void'(expected_caps.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress monitor
  // ---------------------------------------------------------------------------
  int         egress_tiles  = 0;
  int         egress_pairs  = 0;
  int         egress_errors = 0;
  logic [3:0] egress_flags  = '0;

  always @(negedge clk) begin
    egress_tready = ($urandom_range(0, 3) != 0);
    if (egress_tvalid && egress_tready && !core_in_reset) begin
      egress_pairs += int'(egress_tdata[483:480]);
      egress_flags |= egress_tdata[505:502];
      if (egress_tlast) begin
        if (egress_flags != 4'b1111) begin
          egress_errors++;
        end
        egress_flags = '0;
        egress_tiles++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold monitor
  // ---------------------------------------------------------------------------
  int                        ingress_beat = 0;
  logic [THRESHOLD_BITS-1:0] tile_thresholds [$];
  logic [THRESHOLD_BITS-1:0] estimates       [$];

  always @(posedge clk) begin
    if (u_engine.core_rst) begin
      ingress_beat = 0;
    end else if (u_engine.ingress_valid[0] && !core_in_reset) begin
      if (ingress_beat == 0) begin
        tile_thresholds.push_back(u_engine.ingress_threshold[THRESHOLD_BITS-1:0]);
      end
      ingress_beat = (ingress_beat + 1) % BEATS_PER_TILE;
    end
    if (u_engine.tile_load) begin
      estimates.delete();
      tile_thresholds.delete();
      ingress_beat = 0;
    end
    if (u_engine.u_threshold_estimator.push_q && !core_in_reset) begin
      estimates.push_back(u_engine.u_threshold_estimator.push_value_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset window
  // ---------------------------------------------------------------------------
  // Every port behind the core must refuse transfers while its logic is reset
  int reset_port_errors = 0;
  bit core_rst_seen     = 1'b0;

  always @(negedge clk) begin
    core_rst_seen <= u_engine.core_rst;
    if (core_rst_seen && u_engine.core_rst) begin
      if (host_tready || (peer_tready != '0) || dense_tvalid || egress_tvalid) begin
        reset_port_errors++;
      end
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_status(input int bit_index);
    logic [31:0] value;
    value = '0;
    while (!value[bit_index]) begin
      ahb_read(32'h40, value);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Each step is its own process, which keeps the simulator's generated
  // functions small enough to build
  int          step = 0;
  logic [31:0] value;
  time         write_done_time;
  time         core_release_time;

  // Power up
  initial begin
    wait (step == 0);
    wait_clk(20);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    wait (!u_engine.core_rst);
    core_in_reset = 1'b0;
    step = 1;
  end

  // Register reset values
  initial begin
    wait (step == 1);
    ahb_expect(32'h00, 32'h5343_0001, "ID");
    ahb_expect(32'h0C, 32'h0000_3C00, "THRESHOLD_INIT");
    ahb_expect(32'h10, 32'd252, "TARGET_COUNT");
    ahb_expect(32'h14, 32'h0070_0402, "ESTIMATOR");
    ahb_expect(32'h18, 32'd63, "PAIR_CAP");
    ahb_expect(32'h1C, 32'h0302_0100, "RANK");
    ahb_expect(32'h20, 32'h0, "CREDIT_FLOOR");
    ahb_expect(32'h80, 32'h0, "unmapped");
    step = 2;
  end

  // Configuration transfers
  initial begin
    wait (step == 2);
    ahb_write(32'h0C, 32'h0);
    check(last_stall > 0, "a core-field write stalls");
    check(u_engine.threshold_init == 15'h0, "core has THRESHOLD_INIT when the write ends");
    ahb_write(32'h08, 32'd100);
    check(u_engine.tile_start == 18'd100, "core has TILE_START when the write ends");
    ahb_write(32'h1C, 32'h0001_0203);
    check(u_engine.rank == 8'b00_01_10_11, "core has RANK when the write ends");
    ahb_write(32'h1C, 32'h0302_0100);
    ahb_expect(32'h08, 32'd100, "TILE_START");
    ahb_write(32'h80, 32'hFFFF_FFFF);
    check(last_stall == 0, "an unmapped write does not stall");
    step = 3;
  end

  // Start on load
  initial begin
    wait (step == 3);
    wait_status(0);
    wait_clk(50);
    check(!host_tready, "host_tready low before tile_start_load");
    ahb_expect(32'h40, 32'h0000_0005, "STATUS before start");
    ahb_write(32'h04, 32'h1);
    wait_status(1);
    wait_clk(4);
    check(host_tready, "host_tready high after tile_start_load");
    step = 4;
  end

  // Three tiles
  initial begin
    wait (step == 4);
    fork
      begin
        send_tile(63);
        send_tile(63);
        wait_clk(1500);
        send_tile(63);
      end
      begin
        send_peer_tile(18'd100);
        send_peer_tile(18'd101);
        send_peer_ends(18'd102);
      end
    join
    wait (dense_tiles == 3);
    wait_clk(100);
    check(dense_errors == 0, $sformatf("dense beats of three tiles, %0d errors", dense_errors));
    check(egress_tiles == 3 && egress_errors == 0, $sformatf("egress closes three tiles, %0d seen", egress_tiles));
    check(egress_pairs <= 3 * SLICES * MAX_PAIR_CAP, "egress pairs within the cap");
    check(peer_values.size() == 60, "peer pairs sent on two tiles");
    check(tile_thresholds.size() == 3, "three tiles reached the slices");
    check(tile_thresholds[0] == 15'h0 && tile_thresholds[1] == 15'h0, "tiles 0 and 1 use threshold_init");
    check(estimates.size() >= 2, "estimates made for tiles 0 and 1");
    check(tile_thresholds[2] == estimates[0], "tile 2 uses the estimate from tile 0 after a gap");
    ahb_expect(32'h44, 32'd103, "CURRENT_TILE");
    step = 5;
  end

  // Core reset alone
  initial begin
    wait (step == 5);
    fork
      send_tile(63);
      send_peer_ends(18'd103);
      begin
        wait (host_beats_sent == 3 * BEATS_PER_TILE + 300);
        @(negedge clk);
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        fork
          begin
            ahb_expect(32'h00, 32'h5343_0001, "ID during core reset");
            ahb_write(32'h18, 32'd62);
            write_done_time = $time;
          end
          begin
            wait_clk(16);
            @(negedge clk);
            rst_n = 1'b1;
            core_release_time = $time;
            wait (!u_engine.core_rst);
            core_in_reset = 1'b0;
          end
        join
      end
    join
    expected_beats.delete();
    expected_caps.delete();
    check(write_done_time > core_release_time, "a core-field write waits for the core reset to end");
    check(u_engine.pair_cap == 6'd62, "core has PAIR_CAP written during its reset");
    check(u_engine.threshold_init == 15'h0 && u_engine.tile_start == 18'd100,
          "core reloaded the fabric copy after its reset");
    check(reset_port_errors == 0, "no port accepts during core reset");
    wait_status(0);
    ahb_read(32'h40, value);
    check(value[2] && !value[1], "STATUS shows core_reset_seen and not started");
    wait_clk(300);
    check(!host_tready, "host_tready low after core reset until tile_start_load");
    ahb_write(32'h08, 32'd200);
    ahb_write(32'h04, 32'h3);
    wait_status(1);
    ahb_read(32'h40, value);
    check(!value[2], "clear_status cleared core_reset_seen");

    dense_tiles  = 0;
    egress_tiles = 0;
    fork
      begin
        send_tile(62);
        send_tile(62);
      end
      begin
        send_peer_ends(18'd200);
        send_peer_ends(18'd201);
      end
    join
    wait (dense_tiles == 2);
    check(dense_errors == 0, $sformatf("dense beats after core reset, %0d errors", dense_errors));
    step = 6;
  end

  // Fabric reset alone
  initial begin
    wait (step == 6);
    dense_checking = 1'b0;
    fork
      send_tile(62);
      send_peer_ends(18'd202);
      begin
        wait (host_beats_sent == 5 * BEATS_PER_TILE + 300 + 200);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (8) @(negedge hclk);
        hresetn = 1'b1;
        while (u_engine.fabric_rst) begin
          @(negedge hclk);
        end
        ahb_expect(32'h00, 32'h5343_0001, "ID in the first cycle after fabric reset");
        ahb_write(32'h10, 32'd300);
        check(u_engine.target_count == 15'd300, "core has TARGET_COUNT written after fabric reset");
        check(u_engine.pair_cap == 6'd63 && u_engine.threshold_init == 15'h3C00 && u_engine.tile_start == 18'd0,
              "core took the fabric reset values");
        ahb_expect(32'h18, 32'd63, "PAIR_CAP after fabric reset");
      end
    join
    wait (dense_tiles == 3);
    check(dense_errors == 0, "dense tile streamed through a fabric reset");
    ahb_read(32'h40, value);
    check(value[1:0] == 2'b11, "STATUS shows the core still started after fabric reset");
    ahb_expect(32'h44, 32'd203, "CURRENT_TILE after fabric reset");
    step = 7;
  end

  initial begin
    wait (step == 7);
    $display("engine smoke: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "engine smoke test failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "engine smoke test timed out");
  end

endmodule
