// =============================================================================
// slice_unit_tb.sv - sparsify path against a beat-level reference
// =============================================================================

module slice_unit_tb;

  import are_pkg::*;

  localparam int MERGE_DEPTH    = LOCAL_QUEUE_DEPTH;
  localparam int RETURN_LATENCY = 3;
  localparam int CREDIT_LATENCY = 4;
  localparam int TIMEOUT        = 200000;

  logic clk = 1'b0;
  logic rst;
  int   tiles;

  always #1 clk = !clk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic [5:0]                           config_pair_cap;
  logic [7:0]                           config_hist_base;
  logic [TILE_BITS-1:0]                 config_tile_start;
  logic                                 config_tile_load;
  logic                                 status_ready;
  logic                                 ingress_valid;
  logic [QUARTER_BITS-1:0]              ingress_data;
  logic                                 ingress_last;
  logic [THRESHOLD_BITS-1:0]            threshold_value;
  logic                                 ingress_credit;
  logic                                 histogram_valid;
  logic [COUNT_BITS-1:0]                histogram_count;
  logic                                 histogram_last;
  logic                                 local_pair_valid;
  logic [LOCAL_WORD_BITS-1:0]           local_pair_data;
  logic                                 egress_credit_return;
  logic                                 local_beat_valid;
  logic [3:0]                           local_beat_count;
  logic [(LANES+1)*QUEUE_WORD_BITS-1:0] local_beat_words;
  logic [7:0]                           local_queue_free;

  sparsify_path dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .config_pair_cap      (config_pair_cap),
    .config_hist_base     (config_hist_base),
    .config_tile_start    (config_tile_start),
    .config_tile_load     (config_tile_load),
    .status_ready         (status_ready),
    .ingress_valid        (ingress_valid),
    .ingress_data         (ingress_data),
    .ingress_last         (ingress_last),
    .threshold_value      (threshold_value),
    .ingress_credit       (ingress_credit),
    .histogram_valid      (histogram_valid),
    .histogram_count      (histogram_count),
    .histogram_last       (histogram_last),
    .local_pair_valid     (local_pair_valid),
    .local_pair_data      (local_pair_data),
    .egress_credit_return (egress_credit_return),
    .local_beat_valid     (local_beat_valid),
    .local_beat_count     (local_beat_count),
    .local_beat_words     (local_beat_words),
    .local_queue_free     (local_queue_free)
  );

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------
  typedef logic signed [299:0] wide_t;

  function automatic wide_t scaled(logic [31:0] value);
    wide_t magnitude;

    magnitude = '0;
    if (value[30:23] != 8'h00) begin
      magnitude = wide_t'({1'b1, value[22:0]}) <<< (value[30:23] - 1);
    end
    return value[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] reference_add(logic [31:0] x, logic [31:0] y);
    wide_t       total;
    wide_t       magnitude;
    wide_t       remainder;
    wide_t       half;
    logic        sign;
    int          top;
    int          drop;
    logic [24:0] quotient;

    if (x[30:23] == 8'h00) x[30:0] = '0;
    if (y[30:23] == 8'h00) y[30:0] = '0;
    if (((x[30:23] == 8'hFF) && (x[22:0] != '0)) || ((y[30:23] == 8'hFF) && (y[22:0] != '0))) begin
      return 32'h7FC0_0000;
    end
    if ((x[30:0] == 31'h7F80_0000) && (y[30:0] == 31'h7F80_0000)) begin
      return (x == y) ? x : 32'h7FC0_0000;
    end
    if (x[30:0] == 31'h7F80_0000) return x;
    if (y[30:0] == 31'h7F80_0000) return y;

    total = scaled(x) + scaled(y);
    if (total == 0) begin
      return (x[31] && y[31]) ? 32'h8000_0000 : 32'h0000_0000;
    end
    sign      = total < 0;
    magnitude = sign ? -total : total;
    top       = 0;
    for (int i = 0; i < 300; i++) begin
      if (magnitude[i]) top = i;
    end
    if (top < 23) begin
      return {sign, 31'h0};
    end

    drop     = top - 23;
    quotient = 25'(magnitude >> drop);
    if (drop > 0) begin
      remainder = magnitude & ((wide_t'(1) <<< drop) - 1);
      half      = wide_t'(1) <<< (drop - 1);
      if ((remainder > half) || ((remainder == half) && quotient[0])) begin
        quotient = quotient + 1;
      end
      if (quotient[24]) begin
        quotient = quotient >> 1;
        drop     = drop + 1;
      end
    end
    if (drop + 1 >= 255) begin
      return {sign, 8'hFF, 23'h0};
    end
    return {sign, 8'(drop + 1), quotient[22:0]};
  endfunction

  function automatic logic [31:0] widen(logic [15:0] value);
    return (value[14:7] == 8'h00) ? {value[15], 31'h0} : {value, 16'h0};
  endfunction

  function automatic logic [15:0] narrow(logic [31:0] value);
    logic [32:0] sum;

    if ((value[30:23] == 8'hFF) && (value[22:0] != '0)) begin
      return 16'h7FC0;
    end
    sum = {1'b0, value} + 33'h7FFF + 33'(value[16]);
    return sum[31:16];
  endfunction

  function automatic logic [4:0] bucket_of(logic [31:0] value, logic [7:0] base);
    int offset;

    offset = int'(value[30:23]) - int'(base);
    if (offset < 0) return 5'd0;
    if (offset > 31) return 5'd31;
    return 5'(offset);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference state and expected streams
  // ---------------------------------------------------------------------------
  logic [31:0]                residual [4096];
  logic [QUEUE_WORD_BITS-1:0] expected_local [$];
  logic [LOCAL_WORD_BITS-1:0] expected_egress [$];
  logic [COUNT_BITS-1:0]      expected_histogram [$];
  int                         histogram [32];
  int                         pairs_in_tile;
  int                         total_pairs;
  int                         marker_after_pairs;
  int                         errors;

  function automatic logic [15:0] random_gradient(int style, int beat);
    logic [15:0] value;

    value = 16'($urandom());
    case (style)
      0: value[14:7] = 8'($urandom_range(8'h78, 8'h81));
      1: value[14:7] = 8'($urandom_range(8'h70, 8'h7E));
      3: begin
        // Pairs only in the last beat, so the end marker follows a pair group
        if (beat == BEATS_PER_TILE - 1) begin
          value[14:7] = 8'($urandom_range(8'h80, 8'h85));
        end else begin
          value[14:7] = 8'($urandom_range(8'h40, 8'h60));
        end
      end
      default: begin
        case ($urandom_range(0, 9))
          0: value[14:7] = 8'hFF;
          1: value[14:7] = 8'h00;
          2: value       = {1'($urandom()), 15'h7F80};
          3: value[14:7] = 8'($urandom_range(8'hF0, 8'hFE));
          default: value[14:7] = 8'($urandom_range(8'h74, 8'h82));
        endcase
      end
    endcase
    return value;
  endfunction

  task automatic reference_beat(input logic [TILE_BITS-1:0] tile, input int beat,
                                input logic [QUARTER_BITS-1:0] data,
                                input logic [THRESHOLD_BITS-1:0] threshold,
                                input int cap, input logic [7:0] base);
    logic [31:0] sum;
    int          group;

    group = 0;
    for (int l = 0; l < LANES; l++) begin
      sum = reference_add(widen(data[16*l +: 16]), residual[beat*8 + l]);
      histogram[bucket_of(sum, base)]++;
      if ((sum[30:0] >= {threshold, 16'h0}) && (pairs_in_tile < cap)) begin
        expected_local.push_back({1'b0, tile, 9'(beat), 2'b00, 3'(l), narrow(sum)});
        expected_egress.push_back({1'b0, 1'b0, tile, 9'(beat), 2'b00, 3'(l), narrow(sum)});
        residual[beat*8 + l] = 32'h0;
        pairs_in_tile++;
        total_pairs++;
        group++;
      end else begin
        residual[beat*8 + l] = sum;
      end
    end

    // The beat's last pair closes its credit group
    if (group != 0) begin
      expected_egress[$][LOCAL_WORD_BITS-1] = 1'b1;
    end

    if (beat == BEATS_PER_TILE - 1) begin
      if (group != 0) begin
        marker_after_pairs++;
      end
      expected_local.push_back({1'b1, tile, 30'h0});
      expected_egress.push_back({1'b1, 1'b1, tile, 30'h0});
      for (int b = 0; b < 32; b++) begin
        expected_histogram.push_back(COUNT_BITS'(histogram[b]));
        histogram[b] = 0;
      end
      pairs_in_tile = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenario per tile
  // ---------------------------------------------------------------------------
  int                        tile_index;
  int                        beat_index;
  int                        gap_percent;
  int                        drain_percent;
  int                        pop_percent;
  int                        gradient_style;
  int                        tile_cap;
  logic [THRESHOLD_BITS-1:0] tile_threshold;
  logic [TILE_BITS-1:0]      tile_number;

  task automatic choose_scenario(int index);
    gap_percent    = 0;
    drain_percent  = 100;
    pop_percent    = 100;
    gradient_style = 0;
    tile_cap       = 63;
    tile_threshold = 15'h3F80;
    case (index)
      0: begin
      end
      1: begin
        gradient_style = 3;
        gap_percent    = 30;
        tile_cap       = 5;
        tile_threshold = 15'h4100;
      end
      2, 3, 4: begin
        drain_percent  = 3;
        tile_threshold = 15'h3F00;
      end
      5, 6, 7: begin
        pop_percent    = 2;
        tile_threshold = 15'h3E00;
      end
      8: begin
        tile_cap    = 0;
        gap_percent = 10;
      end
      9: begin
        gradient_style = 2;
        gap_percent    = 20;
        drain_percent  = 40;
        pop_percent    = 40;
      end
      default: begin
        gradient_style = $urandom_range(0, 3);
        gap_percent    = $urandom_range(0, 40);
        drain_percent  = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 5) : $urandom_range(5, 100);
        pop_percent    = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 5) : $urandom_range(5, 100);
        tile_cap       = $urandom_range(0, 63);
        tile_threshold = 15'($urandom_range(15'h3D00, 15'h4000));
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Host side: ingress under credits
  // ---------------------------------------------------------------------------
  int                      ingress_credits;
  logic [CREDIT_LATENCY:0] credit_delay;
  int                      cycle;
  int                      first_beat_cycle;
  int                      last_beat_cycle;
  int                      issue_cycle [BEATS_PER_TILE];
  int                      latency;

  always @(posedge clk) begin
    if (rst) begin
      ingress_valid   <= 1'b0;
      ingress_credits = INGRESS_CREDITS;
      credit_delay    <= '0;
    end else begin
      credit_delay <= {credit_delay[CREDIT_LATENCY-1:0], ingress_credit};
      if (credit_delay[CREDIT_LATENCY-1]) begin
        ingress_credits++;
      end

      ingress_valid <= 1'b0;
      if (status_ready && (tile_index < tiles) && (ingress_credits > 0)
          && ($urandom_range(0, 99) >= gap_percent)) begin
        logic [QUARTER_BITS-1:0] data;

        if (beat_index == 0) begin
          choose_scenario(tile_index);
          config_pair_cap <= 6'(tile_cap);
        end
        for (int l = 0; l < LANES; l++) begin
          data[16*l +: 16] = random_gradient(gradient_style, beat_index);
        end
        reference_beat(tile_number, beat_index, data, tile_threshold, tile_cap, config_hist_base);

        ingress_valid   <= 1'b1;
        ingress_data    <= data;
        ingress_last    <= beat_index == BEATS_PER_TILE - 1;
        threshold_value <= (beat_index == 0) ? tile_threshold : 15'($urandom());
        ingress_credits--;
        if (tile_index == 0) begin
          if (beat_index == 0) first_beat_cycle = cycle + 1;
          last_beat_cycle = cycle + 1;
        end

        beat_index++;
        if (beat_index == BEATS_PER_TILE) begin
          beat_index = 0;
          tile_index++;
          tile_number++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge side: local queue occupancy
  // ---------------------------------------------------------------------------
  int merge_occupancy;
  int local_words_seen;

  always @(posedge clk) begin
    if (rst) begin
      merge_occupancy  = 0;
      local_queue_free <= 8'(MERGE_DEPTH);
    end else begin
      if (local_beat_valid) begin
        for (int j = 0; j < int'(local_beat_count); j++) begin
          logic [QUEUE_WORD_BITS-1:0] word;

          word = local_beat_words[QUEUE_WORD_BITS*j +: QUEUE_WORD_BITS];
          local_words_seen++;
          if (expected_local.size() == 0) begin
            errors++;
            $display("ERROR local word %h not expected", word);
          end else begin
            if (word !== expected_local[0]) begin
              errors++;
              if (errors < 10) $display("ERROR local word %h expected %h", word, expected_local[0]);
            end
            void'(expected_local.pop_front());
          end
        end
        merge_occupancy += int'(local_beat_count);
        if (merge_occupancy > MERGE_DEPTH) begin
          errors++;
          $display("ERROR local queue overflow, %0d words", merge_occupancy);
        end
      end
      if ((merge_occupancy > 0) && ($urandom_range(0, 99) < pop_percent)) begin
        merge_occupancy--;
      end
      local_queue_free <= 8'(MERGE_DEPTH - merge_occupancy);
    end
  end

  // ---------------------------------------------------------------------------
  // Pair switch side: egress buffer occupancy and credit returns
  // ---------------------------------------------------------------------------
  logic                      egress_group_last [$];
  logic [RETURN_LATENCY-1:0] return_delay;
  int                        egress_words_seen;
  int                        first_pair_cycle;

  always @(posedge clk) begin
    if (rst) begin
      egress_group_last.delete();
      return_delay         <= '0;
      egress_credit_return <= 1'b0;
    end else begin
      egress_credit_return <= return_delay[RETURN_LATENCY-1];
      return_delay         <= {return_delay[RETURN_LATENCY-2:0], 1'b0};

      if (local_pair_valid) begin
        egress_words_seen++;
        if (!local_pair_data[QUEUE_WORD_BITS-1] && (local_pair_data[47:30] == 18'h3FFFC)) begin
          if (cycle - issue_cycle[local_pair_data[29:21]] < latency) begin
            latency = cycle - issue_cycle[local_pair_data[29:21]];
          end
        end
        if (expected_egress.size() == 0) begin
          errors++;
          $display("ERROR egress word %h not expected", local_pair_data);
        end else begin
          if (local_pair_data !== expected_egress[0]) begin
            errors++;
            if (errors < 10) $display("ERROR egress word %h expected %h", local_pair_data, expected_egress[0]);
          end
          void'(expected_egress.pop_front());
        end
        egress_group_last.push_back(local_pair_data[LOCAL_WORD_BITS-1]);
        if (egress_group_last.size() > EGRESS_BUFFER_DEPTH) begin
          errors++;
          $display("ERROR egress buffer overflow, %0d words", egress_group_last.size());
        end
      end

      if ((egress_group_last.size() > 0) && ($urandom_range(0, 99) < drain_percent)) begin
        void'(egress_group_last.pop_front());
        return_delay[0] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Histogram
  // ---------------------------------------------------------------------------
  int histogram_words;

  always @(posedge clk) begin
    if (!rst && histogram_valid) begin
      if (expected_histogram.size() == 0) begin
        errors++;
        $display("ERROR histogram word not expected");
      end else begin
        if (histogram_count !== expected_histogram[0]) begin
          errors++;
          $display("ERROR histogram bucket %0d: %0d expected %0d", histogram_words % 32,
                   histogram_count, expected_histogram[0]);
        end
        void'(expected_histogram.pop_front());
      end
      if (histogram_last != ((histogram_words % 32) == 31)) begin
        errors++;
        $display("ERROR histogram_last at word %0d", histogram_words);
      end
      histogram_words++;
    end
  end

  // ---------------------------------------------------------------------------
  // Residual macro hazard (DR-10)
  // ---------------------------------------------------------------------------
  int hazard_cycles;
  int stall_cycles;
  int held_writes;

  always @(posedge clk) begin
    if (!rst) begin
      for (int r = 0; r < 2; r++) begin
        assert (!(dut.u_residual_banks.read_select[r] && dut.u_residual_banks.write_select[r]))
        else begin
          hazard_cycles++;
          $error("read and write on residual row bank %0d in one cycle", r);
        end
      end
      // Residual read data is taken from the macro outputs in the cycle after
      // the read, so a beat never waits at position 1
      assert (!dut.valid1_q || dut.advance_q)
      else begin
        errors++;
        $error("beat held at the residual read");
      end
      assert (dut.u_credit_counter.credits_q <= 7'(EGRESS_CREDITS))
      else begin
        errors++;
        $error("egress credit count %0d", dut.u_credit_counter.credits_q);
      end
      if (!dut.advance_q && (dut.valid6_q || dut.valid5_q)) begin
        stall_cycles++;
      end
      if (!dut.advance_q && dut.valid7_q) begin
        held_writes++;
      end
      if (dut.issue) begin
        issue_cycle[dut.beat_q] = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int ready_cycle;

  always @(posedge clk) begin
    cycle            <= cycle + 1;
    rst              <= cycle < 4;
    config_tile_load <= cycle == 5;
  end

  initial begin
    cycle             = 0;
    errors            = 0;
    tile_index        = 0;
    beat_index        = 0;
    pairs_in_tile     = 0;
    total_pairs        = 0;
    marker_after_pairs = 0;
    local_words_seen  = 0;
    egress_words_seen = 0;
    histogram_words   = 0;
    hazard_cycles     = 0;
    stall_cycles      = 0;
    held_writes       = 0;
    latency           = 1000;
    gap_percent       = 0;
    drain_percent     = 100;
    pop_percent       = 100;
    for (int i = 0; i < 4096; i++) residual[i] = 32'h0;
    for (int b = 0; b < 32; b++) histogram[b] = 0;

    rst               = 1'b1;
    tiles             = 16;
    void'($value$plusargs("tiles=%d", tiles));
    config_pair_cap   = 6'd63;
    config_hist_base  = 8'h70;
    config_tile_start = 18'h3FFFC;
    config_tile_load  = 1'b0;
    ingress_data      = '0;
    ingress_last      = 1'b0;
    threshold_value   = '0;
    tile_number       = 18'h3FFFC;
    wait (status_ready);
    ready_cycle = cycle;

    while (((tile_index < tiles) || (expected_egress.size() != 0) || (expected_local.size() != 0)
            || (expected_histogram.size() != 0) || (egress_group_last.size() != 0))
           && (cycle < TIMEOUT)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (dut.u_credit_counter.credits_q != 7'(EGRESS_CREDITS)) begin
      errors++;
      $display("ERROR %0d egress credits after the drain", dut.u_credit_counter.credits_q);
    end
    if ((expected_egress.size() != 0) || (expected_local.size() != 0) || (expected_histogram.size() != 0)) begin
      errors++;
      $display("ERROR left over: %0d egress, %0d local, %0d histogram words", expected_egress.size(),
               expected_local.size(), expected_histogram.size());
    end

    $display("sparsify_path: %0d tiles, %0d pairs, %0d local words, %0d egress words, %0d histogram words",
             tiles, total_pairs, local_words_seen, egress_words_seen, histogram_words);
    $display("sparsify_path: %0d tiles end with a pair group in the last beat", marker_after_pairs);
    $display("sparsify_path: ready after %0d cycles, %0d stall cycles at compaction, %0d held residual writes",
             ready_cycle, stall_cycles, held_writes);
    $display("sparsify_path: tile 0 took %0d cycles for 512 beats, fewest cycles from issue to a pair %0d",
             last_beat_cycle - first_beat_cycle + 1, latency);
    $display("sparsify_path: %0d residual row bank hazards, %0d errors", hazard_cycles, errors);
    $display("%0d passed, %0d failed", (errors == 0 && hazard_cycles == 0) ? 1 : 0,
             (errors == 0 && hazard_cycles == 0) ? 0 : 1);
    if (errors != 0 || hazard_cycles != 0) begin
      $error("sparsify_path test failed");
    end
    $finish;
  end

endmodule
