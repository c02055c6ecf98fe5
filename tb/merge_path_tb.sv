// =============================================================================
// merge_path_tb.sv - merge path smoke test with dense readout check
// =============================================================================

`ifndef MERGE_PATH_SEED
`define MERGE_PATH_SEED 1
`endif

module merge_path_tb;
  import are_pkg::*;

  localparam int TILES        = 6;
  localparam int OFFSETS      = 4096;
  localparam int TILE_START   = 262142;
  localparam int TIMEOUT      = 20000;
  localparam int QUARTER_BEATS = 512;

  logic clk;
  logic rst;
  logic started_tb;
  int   cycle;
  int   errors;
  int   dense_tile;
  int   dense_beat;
  int   tile_first [TILES];
  int   tile_last [TILES];

  task automatic report(string what);
    errors++;
    if (errors <= 20) begin
      $display("merge_path_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                                 local_beat_valid;
  logic [3:0]                           local_beat_count;
  logic [(LANES+1)*QUEUE_WORD_BITS-1:0] local_beat_words;
  logic [7:0]                           local_queue_free;
  logic                                 config_tile_load;
  logic [PEERS-1:0]                     peer_pair_valid;
  logic [PEERS*QUEUE_WORD_BITS-1:0]     peer_pair_data;
  logic [PEERS-1:0]                     peer_pair_credit;
  logic                                 dense_valid;
  logic [QUARTER_BITS-1:0]              dense_data;
  logic                                 dense_last;
  logic                                 dense_credit;
  logic                                 status_stale_drop;
  logic [TILE_BITS-1:0]                 status_merge_tile;

  merge_path u_dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .local_beat_valid    (local_beat_valid),
    .local_beat_count    (local_beat_count),
    .local_beat_words    (local_beat_words),
    .local_queue_free    (local_queue_free),
    .config_rank         (RANK_RESET),
    .config_tile_start   (TILE_BITS'(TILE_START)),
    .config_tile_load    (config_tile_load),
    .config_clear_status (1'b0),
    .peer_pair_valid     (peer_pair_valid),
    .peer_pair_data      (peer_pair_data),
    .peer_pair_credit    (peer_pair_credit),
    .dense_valid         (dense_valid),
    .dense_data          (dense_data),
    .dense_last          (dense_last),
    .dense_credit        (dense_credit),
    .status_stale_drop   (status_stale_drop),
    .status_merge_tile   (status_merge_tile)
  );

  // ---------------------------------------------------------------------------
  // Stimulus and expected tiles
  // ---------------------------------------------------------------------------

  // Values are small integers, so every sum is exact in any order and the
  // expected dense value needs no FP32 adder in the testbench.
  int                         expected [TILES][OFFSETS];
  bit                         touched [TILES][OFFSETS];
  logic [QUEUE_WORD_BITS-1:0] words [STREAMS][$];
  int                         beat_of [$];
  int                         beat_size [$];
  int                         mode;
  int                         peer_gap;

  // BF16 of a small integer (magnitude below 256, so it is exact)
  function automatic logic [15:0] integer_bf16(int value);
    int magnitude;
    int msb;
    logic [7:0] exponent;
    logic [6:0] mantissa;
    if (value == 0) begin
      return 16'h0000;
    end
    magnitude = value < 0 ? -value : value;
    msb = 0;
    for (int k = 0; k < 8; k++) begin
      if (magnitude >= (1 << k)) begin
        msb = k;
      end
    end
    exponent = 8'(127 + msb);
    mantissa = 7'((magnitude << (7 - msb)) & 8'h7F);
    return {value < 0 ? 1'b1 : 1'b0, exponent, mantissa};
  endfunction

  function automatic logic [QUEUE_WORD_BITS-1:0] pair_word(logic [17:0] tile, logic [11:0] offset,
                                                           int value);
    logic [13:0] element;
    element = {offset[11:3], 2'b00, offset[2:0]};
    return {1'b0, tile, element, integer_bf16(value)};
  endfunction

  function automatic logic [QUEUE_WORD_BITS-1:0] end_word(logic [17:0] tile);
    return {1'b1, tile, 30'h0};
  endfunction

  function automatic logic [15:0] dense_value(int sum, bit written);
    return written ? integer_bf16(sum) : 16'h0000;
  endfunction

  task automatic build_stimulus();
    for (int t = 0; t < TILES; t++) begin
      logic [TILE_BITS-1:0] tile;
      tile = TILE_BITS'(TILE_START + t);
      for (int s = 0; s < STREAMS; s++) begin
        int count;
        int low;
        int offset;
        int value;
        int last_beat;
        count = $urandom_range(0, MAX_PAIR_CAP);
        // Mode 1 puts every pair in the last 300 offsets of the tile.
        low    = (mode == 1) ? OFFSETS - 300 : 0;
        offset = low - 1;
        last_beat = -1;
        for (int k = 0; k < count; k++) begin
          offset = offset + 1 + $urandom_range(0, (OFFSETS - low) / (count + 1));
          if (offset >= OFFSETS) begin
            break;
          end
          value = $urandom_range(1, 8);
          if ($urandom_range(0, 1) == 1) begin
            value = -value;
          end
          expected[t][offset] += value;
          touched[t][offset]   = 1'b1;
          words[s].push_back(pair_word(tile, 12'(offset), value));
          if (s == 0) begin
            if (offset / 8 != last_beat) begin
              beat_of.push_back(offset / 8);
              beat_size.push_back(0);
              last_beat = offset / 8;
            end
            beat_size[beat_size.size() - 1]++;
          end
        end
        words[s].push_back(end_word(tile));
        if (s == 0) begin
          beat_of.push_back(-1);
          beat_size.push_back(1);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Local beats
  // ---------------------------------------------------------------------------

  int local_next;
  int beat_next;

  always_ff @(posedge clk) begin
    if (rst || !started_tb) begin
      local_beat_valid <= 1'b0;
    end else begin
      local_beat_valid <= 1'b0;
      if (beat_next < beat_size.size() && int'(local_queue_free) >= LANES + 1
          && $urandom_range(0, 3) != 0) begin
        int size;
        size = beat_size[beat_next];
        // A tile's end marker rides with its last beat when that beat has room.
        if (beat_next + 1 < beat_size.size() && beat_of[beat_next + 1] == -1 && beat_of[beat_next] != -1
            && size < LANES + 1) begin
          size = size + 1;
          beat_next <= beat_next + 2;
        end else begin
          beat_next <= beat_next + 1;
        end
        local_beat_valid <= 1'b1;
        local_beat_count <= 4'(size);
        local_beat_words <= '0;
        for (int k = 0; k < size; k++) begin
          local_beat_words[k*QUEUE_WORD_BITS +: QUEUE_WORD_BITS] <= words[0][local_next + k];
        end
        local_next <= local_next + size;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Peer streams under credits
  // ---------------------------------------------------------------------------

  int peer_next [PEERS];
  int peer_credits [PEERS];

  always_ff @(posedge clk) begin
    if (rst || !started_tb) begin
      peer_pair_valid <= '0;
      for (int p = 0; p < PEERS; p++) begin
        peer_next[p]    <= 0;
        peer_credits[p] <= PEER_HEAD_DEPTH;
      end
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        logic send;
        send = peer_next[p] < words[p + 1].size() && peer_credits[p] > 0
            && $urandom_range(0, peer_gap) == 0;
        peer_pair_valid[p] <= send;
        peer_pair_data[p*QUEUE_WORD_BITS +: QUEUE_WORD_BITS] <= send ? words[p + 1][peer_next[p]] : '0;
        peer_next[p]    <= peer_next[p] + (send ? 1 : 0);
        peer_credits[p] <= peer_credits[p] - (send ? 1 : 0) + (peer_pair_credit[p] ? 1 : 0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dense side
  // ---------------------------------------------------------------------------


  // The top's dense FIFO drains with random stalls in mode 3.
  int dense_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      dense_credit  <= 1'b0;
      dense_pending <= 0;
      cycle         <= 0;
    end else begin
      logic drain;
      drain = dense_pending > 0 && (mode != 3 || $urandom_range(0, 3) != 0);
      cycle         <= cycle + 1;
      dense_credit  <= drain;
      dense_pending <= dense_pending + (dense_valid ? 1 : 0) - (drain ? 1 : 0);
    end
  end

  initial forever begin
    @(negedge clk);
    if (!rst && dense_valid === 1'b1) begin
      if (dense_tile >= TILES) begin
        report("dense beat after the last tile");
      end else begin
        if (dense_beat == 0) begin
          tile_first[dense_tile] = cycle;
        end
        for (int l = 0; l < SLICE_ELEMENTS; l++) begin
          int offset;
          logic [15:0] want;
          offset = dense_beat * SLICE_ELEMENTS + l;
          want   = dense_value(expected[dense_tile][offset], touched[dense_tile][offset]);
          if (dense_data[16*l +: 16] !== want) begin
            report($sformatf("tile %0d offset %0d: %h, expected %h", dense_tile, offset,
                             dense_data[16*l +: 16], want));
          end
        end
        if (dense_last !== (dense_beat == QUARTER_BEATS - 1)) begin
          report($sformatf("dense_last %b at beat %0d", dense_last, dense_beat));
        end
        dense_beat++;
        if (dense_beat == QUARTER_BEATS) begin
          tile_last[dense_tile] = cycle;
          dense_beat = 0;
          dense_tile++;
        end
      end
    end
  end

  // Readout and merge share the single-port accumulator macros.
  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    always @(negedge clk) begin
      if (!rst && u_dut.u_accumulator_banks.g_bank[b].read_select
          && u_dut.u_accumulator_banks.g_bank[b].write_select) begin
        report($sformatf("bank %0d read and written in one cycle", b));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    errors           = 0;
    dense_tile       = 0;
    dense_beat       = 0;
    local_next       = 0;
    beat_next        = 0;
    started_tb       = 1'b0;
    rst              = 1'b1;
    config_tile_load = 1'b0;
    void'($urandom(`MERGE_PATH_SEED));
    mode     = `MERGE_PATH_SEED % 4;
    peer_gap = (mode == 2) ? 30 : 1;
    build_stimulus();

    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    repeat (2) @(posedge clk);
    #1 config_tile_load = 1'b1;
    @(posedge clk);
    #1 config_tile_load = 1'b0;
    started_tb = 1'b1;

    while (dense_tile < TILES && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (dense_tile < TILES) begin
      report($sformatf("timeout with %0d tiles read out", dense_tile));
    end
    if (status_stale_drop !== 1'b0) begin
      report("stale drop reported");
    end
    if (status_merge_tile !== TILE_BITS'(TILE_START + TILES)) begin
      report($sformatf("merge tile %0d at the end", status_merge_tile));
    end
    for (int t = 1; t < dense_tile; t++) begin
      $display("merge_path_tb: tile %0d read out in cycles %0d to %0d (%0d)", t, tile_first[t],
               tile_last[t], tile_last[t] - tile_last[t - 1]);
    end

    if (errors == 0) begin
      $display("PASS merge_path_tb seed %0d mode %0d: %0d tiles", `MERGE_PATH_SEED, mode, TILES);
      $finish;
    end else begin
      $display("FAIL merge_path_tb seed %0d: %0d errors", `MERGE_PATH_SEED, errors);
      $fatal(1);
    end
  end

endmodule
