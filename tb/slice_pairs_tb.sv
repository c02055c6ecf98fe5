// =============================================================================
// slice_pairs_tb.sv - slice pair words, group and end flags
// =============================================================================

module slice_pairs_tb;

  // The period plusarg is in ns and needs ps steps, whatever the command
  // line sets
  timeunit 1ns;
  timeprecision 1ps;

  import are_pkg::*;

  localparam int                   TILES           = 7;
  localparam int                   PAIR_CAP        = 39;
  localparam logic [TILE_BITS-1:0] TILE_START      = 18'h3FFFD;
  localparam logic [14:0]          THRESHOLD       = THRESHOLD_INIT_RESET;
  localparam int                   RETURN_LATENCY  = 4;
  localparam int                   DENSE_LATENCY   = 3;
  localparam int                   BLOCK_EXTRA     = 40;
  localparam int                   WATCHDOG_CYCLES = 20000;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  real  period_ns = 0.64;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.64;
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                             rst;
  logic [SLICE_CHAINS-1:0]          scan_out;
  logic                             config_tile_load;
  logic                             status_ready;
  logic                             status_stale_drop;
  logic [TILE_BITS-1:0]             status_merge_tile;
  logic                             ingress_valid;
  logic [QUARTER_BITS-1:0]          ingress_data;
  logic                             ingress_last;
  logic [THRESHOLD_BITS-1:0]        threshold_value;
  logic                             ingress_credit;
  logic                             histogram_valid;
  logic [COUNT_BITS-1:0]            histogram_count;
  logic                             histogram_last;
  logic                             dense_valid;
  logic [QUARTER_BITS-1:0]          dense_data;
  logic                             dense_last;
  logic                             dense_credit;
  logic                             local_pair_valid;
  logic [LOCAL_WORD_BITS-1:0]       local_pair_data;
  logic                             egress_credit_return;
  logic [PEERS-1:0]                 peer_pair_valid;
  logic [PEERS*QUEUE_WORD_BITS-1:0] peer_pair_data;
  logic [PEERS-1:0]                 peer_pair_credit;

  slice dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .scan_in              ('0),
    .scan_out             (scan_out),
    .config_pair_cap      (6'(PAIR_CAP)),
    .config_hist_base     (HIST_BASE_RESET),
    .config_rank          (RANK_RESET),
    .config_tile_start    (TILE_START),
    .config_tile_load     (config_tile_load),
    .config_clear_status  (1'b0),
    .status_ready         (status_ready),
    .status_stale_drop    (status_stale_drop),
    .status_merge_tile    (status_merge_tile),
    .ingress_valid        (ingress_valid),
    .ingress_data         (ingress_data),
    .ingress_last         (ingress_last),
    .threshold_value      (threshold_value),
    .ingress_credit       (ingress_credit),
    .histogram_valid      (histogram_valid),
    .histogram_count      (histogram_count),
    .histogram_last       (histogram_last),
    .dense_valid          (dense_valid),
    .dense_data           (dense_data),
    .dense_last           (dense_last),
    .dense_credit         (dense_credit),
    .local_pair_valid     (local_pair_valid),
    .local_pair_data      (local_pair_data),
    .egress_credit_return (egress_credit_return),
    .peer_pair_valid      (peer_pair_valid),
    .peer_pair_data       (peer_pair_data),
    .peer_pair_credit     (peer_pair_credit)
  );

  // ---------------------------------------------------------------------------
  // Errors and verdict
  // ---------------------------------------------------------------------------
  int cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Gradients are whole numbers, so every sum and residual is exact and a
  // lane selects whenever its sum is not zero. Lanes cut by the cap carry
  // their sum into the next tile at the same offset.
  function automatic logic [LANES-1:0] lane_mask(int tile, int beat);
    case (tile)
      // Groups of 1 to 8, a beat cut to 3, capped beats
      0: begin
        case (beat)
          0:       return 8'b0001_0000;
          1:       return 8'b1000_0001;
          2:       return 8'b0010_0110;
          3:       return 8'b0101_0101;
          4:       return 8'b1110_1010;
          5:       return 8'b0111_1110;
          6:       return 8'b1111_1011;
          7:       return 8'b1111_1111;
          8:       return 8'b1111_1111;
          300:     return 8'b0000_1111;
          511:     return 8'b0010_0001;
          default: return 8'b0000_0000;
        endcase
      end
      // Carried lanes, a last beat of 3 pairs
      1: begin
        case (beat)
          8:       return 8'b1000_0000;
          511:     return 8'b0000_0100;
          default: return 8'b0000_0000;
        endcase
      end
      // Last beat cut to 3 pairs
      2: begin
        if (beat <= 8) return (beat % 2 == 0) ? 8'b1010_0101 : 8'b0101_1010;
        if (beat == 511) return 8'b1111_1111;
        return 8'b0000_0000;
      end
      // Last beat of 5 carried pairs
      3: begin
        case (beat)
          100:     return 8'b1111_1111;
          101:     return 8'b1110_1111;
          102:     return 8'b1101_1011;
          103:     return 8'b1011_0101;
          default: return 8'b0000_0000;
        endcase
      end
      // Every lane, cap reached in beat 4 and again in beat 9 of tile 6
      5:       return 8'b1111_1111;
      default: return 8'b0000_0000;
    endcase
  endfunction

  function automatic int gradient_units(int tile);
    return (tile == 5) ? 3 : 1;
  endfunction

  function automatic int top_bit(int units);
    int top;

    top = 0;
    for (int i = 0; i < 8; i++) begin
      if (units >= (1 << i)) top = i;
    end
    return top;
  endfunction

  function automatic logic [15:0] bf16_of(int units);
    int top;

    if (units == 0) return 16'h0000;
    top = top_bit(units);
    return {1'b0, 8'(127 + top), 7'((units << (7 - top)) & 'h7F)};
  endfunction

  function automatic int bucket_of(int units);
    int offset;

    if (units == 0) return 0;
    offset = 127 + top_bit(units) - int'(HIST_BASE_RESET);
    if (offset < 0) return 0;
    if (offset > 31) return 31;
    return offset;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  int                         residual [BEATS_PER_TILE*LANES];
  int                         histogram [BUCKETS];
  int                         tile_pairs;
  int                         cut_beats;
  int                         last_groups;
  logic [LOCAL_WORD_BITS-1:0] expected_words [$];
  logic [COUNT_BITS-1:0]      expected_counts [$];

  task automatic model_beat(int tile, int beat, logic [LANES-1:0] mask);
    logic [TILE_BITS-1:0] tile_number;
    int                   sum;
    int                   selected;
    int                   kept;

    tile_number = TILE_START + TILE_BITS'(tile);
    selected    = 0;
    kept        = 0;
    if (beat == 0) begin
      tile_pairs = 0;
    end

    for (int l = 0; l < LANES; l++) begin
      sum = residual[beat*LANES + l] + (mask[l] ? gradient_units(tile) : 0);
      histogram[bucket_of(sum)]++;
      if (sum != 0) begin
        selected++;
      end
      if ((sum != 0) && (tile_pairs < PAIR_CAP)) begin
        expected_words.push_back({1'b0, 1'b0, tile_number, 9'(beat), 2'b00, 3'(l), bf16_of(sum)});
        residual[beat*LANES + l] = 0;
        tile_pairs++;
        kept++;
      end else begin
        residual[beat*LANES + l] = sum;
      end
    end

    // group_last closes the beat's pairs
    if (kept != 0) begin
      expected_words[$][LOCAL_WORD_BITS-1] = 1'b1;
    end
    if ((kept != 0) && (kept < selected)) begin
      cut_beats++;
    end

    if (beat == BEATS_PER_TILE - 1) begin
      if (kept != 0) begin
        last_groups++;
      end
      expected_words.push_back({1'b1, 1'b1, tile_number, 30'h0});
      for (int b = 0; b < BUCKETS; b++) begin
        expected_counts.push_back(COUNT_BITS'(histogram[b]));
        histogram[b] = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Host beats under ingress credits
  // ---------------------------------------------------------------------------
  logic sending = 1'b0;
  logic credit_return;
  int   ingress_credits;
  int   beats_sent;
  int   block_begin;
  int   block_end;

  always @(posedge clk) begin
    if (rst) begin
      ingress_valid   <= 1'b0;
      credit_return   <= 1'b0;
      ingress_credits = INGRESS_CREDITS;
    end else begin
      credit_return <= ingress_credit;
      if (credit_return) begin
        ingress_credits++;
      end

      // Tile 3 has a gap every seventh cycle
      ingress_valid <= 1'b0;
      if (sending && (beats_sent < TILES*BEATS_PER_TILE) && (ingress_credits > 0)
          && !((beats_sent / BEATS_PER_TILE == 3) && (cycle % 7 == 0))) begin
        int                      tile;
        int                      beat;
        logic [LANES-1:0]        mask;
        logic [QUARTER_BITS-1:0] data;

        tile = beats_sent / BEATS_PER_TILE;
        beat = beats_sent % BEATS_PER_TILE;
        mask = lane_mask(tile, beat);
        for (int l = 0; l < LANES; l++) begin
          data[BF16_BITS*l +: BF16_BITS] = mask[l] ? bf16_of(gradient_units(tile)) : 16'h0000;
        end
        model_beat(tile, beat, mask);

        ingress_valid   <= 1'b1;
        ingress_data    <= data;
        ingress_last    <= beat == BEATS_PER_TILE - 1;
        threshold_value <= THRESHOLD;
        ingress_credits--;
        if (beats_sent == 5*BEATS_PER_TILE) block_begin = cycle;
        if (beats_sent == 6*BEATS_PER_TILE) block_end = cycle + BLOCK_EXTRA;
        beats_sent++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Peer end markers
  // ---------------------------------------------------------------------------
  // The peers send no pairs, only the end marker of every tile, so that the
  // merge finishes its tiles and the local queue drains
  int peer_credits;
  int markers_sent;

  always @(posedge clk) begin
    if (rst) begin
      peer_pair_valid <= '0;
      peer_credits    = PEER_HEAD_DEPTH;
      markers_sent    = 0;
    end else begin
      if (peer_pair_credit[0]) begin
        peer_credits++;
      end

      peer_pair_valid <= '0;
      if (sending && (markers_sent < TILES) && (peer_credits > 0)) begin
        peer_pair_valid <= '1;
        peer_pair_data  <= {PEERS{1'b1, TILE_START + TILE_BITS'(markers_sent), 30'h0}};
        peer_credits--;
        markers_sent++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dense credits
  // ---------------------------------------------------------------------------
  logic [DENSE_LATENCY-1:0] dense_delay;
  int                       dense_tiles;

  always @(posedge clk) begin
    if (rst) begin
      dense_delay  <= '0;
      dense_credit <= 1'b0;
      dense_tiles  = 0;
    end else begin
      dense_delay  <= {dense_delay[DENSE_LATENCY-2:0], dense_valid};
      dense_credit <= dense_delay[DENSE_LATENCY-1];
      if (dense_valid && dense_last) begin
        dense_tiles++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress buffer and credit returns
  // ---------------------------------------------------------------------------
  // The buffer stops draining from the first beat of tile 5 until shortly
  // after the first beat of tile 6, so that the credits run out
  int                        buffer_words;
  logic [RETURN_LATENCY-1:0] return_delay;

  always @(posedge clk) begin
    if (rst) begin
      buffer_words         = 0;
      return_delay         <= '0;
      egress_credit_return <= 1'b0;
    end else begin
      egress_credit_return <= return_delay[RETURN_LATENCY-1];
      return_delay         <= {return_delay[RETURN_LATENCY-2:0], 1'b0};

      if (local_pair_valid) begin
        buffer_words++;
        if (buffer_words > EGRESS_BUFFER_DEPTH) begin
          fail($sformatf("egress buffer overflow, %0d words", buffer_words));
        end
      end

      if ((buffer_words > 0) && ((block_begin < 0) || (cycle < block_begin)
                                 || ((block_end >= 0) && (cycle > block_end)))) begin
        buffer_words--;
        return_delay[0] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair word checks
  // ---------------------------------------------------------------------------
  // The format and flag rules are checked on the stream alone, and each word
  // is then compared with the reference model
  logic [TILE_BITS-1:0] word_tile;
  logic [OFFSET_BITS:0] last_offset;
  int                   markers_seen;
  int                   group_open;
  int                   group_beat;
  int                   group_size;
  int                   stream_pairs;
  int                   group_sizes [LANES+1];

  function automatic void close_group();
    if (group_size > LANES) begin
      fail($sformatf("group of %0d words", group_size));
    end else begin
      group_sizes[group_size]++;
    end
    group_open = 0;
    group_size = 0;
  endfunction

  function automatic void check_word(logic [LOCAL_WORD_BITS-1:0] word);
    logic                 group_last;
    logic                 word_end;
    logic [TILE_BITS-1:0] tile;
    int                   beat;
    int                   offset;

    group_last = word[LOCAL_WORD_BITS-1];
    word_end   = word[QUEUE_WORD_BITS-1];
    tile       = word[PAIR_BITS-1 -: TILE_BITS];
    beat       = int'(word[29:21]);
    offset     = int'({word[29:21], word[18:16]});

    if (tile != word_tile) begin
      fail($sformatf("word %h of tile %h, expected tile %h", word, tile, word_tile));
    end

    if (word_end) begin
      if (word[29:0] != '0) begin
        fail($sformatf("end marker %h with index or value bits", word));
      end
      if (!group_last) begin
        fail($sformatf("end marker %h without group_last", word));
      end
      if (group_open != 0) begin
        fail($sformatf("end marker %h follows a beat's pair without group_last", word));
        close_group();
      end
      markers_seen++;
      word_tile    = word_tile + 1'b1;
      last_offset  = '1;
      stream_pairs = 0;
    end else begin
      if (word[20:19] != 2'b00) begin
        fail($sformatf("pair %h with element bits 4:3 set", word));
      end
      if ((last_offset != '1) && (offset <= int'(last_offset))) begin
        fail($sformatf("pair %h out of offset order", word));
      end
      if ((group_open != 0) && (beat != group_beat)) begin
        fail($sformatf("pair %h of beat %0d, the pair before it lacks group_last", word, beat));
        close_group();
      end
      if ((group_open == 0) && (last_offset != '1) && (beat == int'(last_offset[OFFSET_BITS-1:3]))) begin
        fail($sformatf("pair %h continues beat %0d after its group_last", word, beat));
      end
      stream_pairs++;
      if (stream_pairs > PAIR_CAP) begin
        fail($sformatf("pair %h beyond the pair cap", word));
      end
      last_offset = (OFFSET_BITS + 1)'(offset);
      group_open  = 1;
      group_beat  = beat;
      group_size++;
      if (group_last) begin
        close_group();
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst && local_pair_valid) begin
      check_word(local_pair_data);
      if (expected_words.size() == 0) begin
        fail($sformatf("word %h not expected", local_pair_data));
      end else begin
        if (local_pair_data !== expected_words[0]) begin
          fail($sformatf("word %h, expected %h", local_pair_data, expected_words[0]));
        end
        void'(expected_words.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Histogram
  // ---------------------------------------------------------------------------
  int histogram_words;

  always @(posedge clk) begin
    if (!rst && histogram_valid) begin
      if (expected_counts.size() == 0) begin
        fail("histogram word not expected");
      end else begin
        if (histogram_count !== expected_counts[0]) begin
          fail($sformatf("histogram bucket %0d: %0d, expected %0d", histogram_words % BUCKETS,
                         histogram_count, expected_counts[0]));
        end
        void'(expected_counts.pop_front());
      end
      if (histogram_last != (histogram_words % BUCKETS == BUCKETS - 1)) begin
        fail($sformatf("histogram_last at word %0d", histogram_words));
      end
      histogram_words++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  function automatic logic finished();
    return (beats_sent == TILES*BEATS_PER_TILE) && (expected_words.size() == 0)
           && (expected_counts.size() == 0) && (dense_tiles == TILES) && (buffer_words == 0);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    rst              = 1'b1;
    config_tile_load = 1'b0;
    ingress_data     = '0;
    ingress_last     = 1'b0;
    threshold_value  = '0;
    peer_pair_data   = '0;
    beats_sent       = 0;
    block_begin      = -1;
    block_end        = -1;
    tile_pairs       = 0;
    cut_beats        = 0;
    last_groups      = 0;
    word_tile        = TILE_START;
    last_offset      = '1;
    markers_seen     = 0;
    group_open       = 0;
    group_beat       = 0;
    group_size       = 0;
    stream_pairs     = 0;
    histogram_words  = 0;
    for (int i = 0; i < BEATS_PER_TILE*LANES; i++) residual[i] = 0;
    for (int b = 0; b < BUCKETS; b++) histogram[b] = 0;
    for (int s = 0; s <= LANES; s++) group_sizes[s] = 0;

    // Reset and residual clearing
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    while ((status_ready !== 1'b1) && (cycle < WATCHDOG_CYCLES)) @(posedge clk);

    // Tile load, then the host stream
    @(posedge clk);
    config_tile_load <= 1'b1;
    @(posedge clk);
    config_tile_load <= 1'b0;
    repeat (4) @(posedge clk);
    sending <= 1'b1;

    while (!finished() && (cycle < WATCHDOG_CYCLES)) @(posedge clk);
    repeat (20) @(posedge clk);

    // Verdict
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d beats sent, %0d words and %0d histogram words missing, %0d dense tiles",
                     beats_sent, expected_words.size(), expected_counts.size(), dense_tiles));
    end
    if (markers_seen != TILES) begin
      fail($sformatf("%0d end markers for %0d tiles", markers_seen, TILES));
    end
    if (status_merge_tile != TILE_START + TILE_BITS'(TILES)) begin
      fail($sformatf("merge tile %h after the run", status_merge_tile));
    end
    if (status_stale_drop) begin
      fail("stale drop");
    end
    for (int s = 1; s <= LANES; s++) begin
      if (group_sizes[s] == 0) begin
        fail($sformatf("no beat kept %0d pairs", s));
      end
    end
    if ((cut_beats == 0) || (last_groups == 0)) begin
      fail("no beat cut by the cap or no last beat with pairs");
    end

    $display("slice_pairs_tb: %0d tiles in %0d cycles, %0d cut beats, %0d last beats with pairs",
             TILES, cycle, cut_beats, last_groups);
    $display("slice_pairs_tb: groups of 1 to 8 pairs: %0d %0d %0d %0d %0d %0d %0d %0d",
             group_sizes[1], group_sizes[2], group_sizes[3], group_sizes[4],
             group_sizes[5], group_sizes[6], group_sizes[7], group_sizes[8]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("slice_pairs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
