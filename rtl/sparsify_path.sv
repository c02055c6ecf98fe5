// =============================================================================
// sparsify_path.sv - ingress to selected pairs, residual write-back
// =============================================================================

module sparsify_path
  import are_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic [5:0]                           config_pair_cap,
  input  logic [7:0]                           config_hist_base,
  input  logic [TILE_BITS-1:0]                 config_tile_start,
  input  logic                                 config_tile_load,
  output logic                                 status_ready,

  input  logic                                 ingress_valid,
  input  logic [QUARTER_BITS-1:0]              ingress_data,
  input  logic                                 ingress_last,
  input  logic [THRESHOLD_BITS-1:0]            threshold_value,
  output logic                                 ingress_credit,

  output logic                                 histogram_valid,
  output logic [COUNT_BITS-1:0]                histogram_count,
  output logic                                 histogram_last,

  output logic                                 local_pair_valid,
  output logic [LOCAL_WORD_BITS-1:0]           local_pair_data,
  input  logic                                 egress_credit_return,

  output logic                                 local_beat_valid,
  output logic [3:0]                           local_beat_count,
  output logic [(LANES+1)*QUEUE_WORD_BITS-1:0] local_beat_words,
  input  logic [7:0]                           local_queue_free
);

  localparam int META_BITS = BEAT_BITS + 1 + THRESHOLD_BITS;
  localparam int SLICE_LSB = BF16_BITS + 3;

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------
  // Positions, one per advance:
  //   0  issue from the ingress buffer, residual read
  //   1  read data at the macro outputs
  //   2  operand registers
  //   3-5 adder stages, sum at 5
  //   6  select registers, compaction
  //   7  residual write
  // Read at 0 and write at 7 are an odd distance apart, so with the slot
  // parity rule a read and a write in one cycle always use different row banks.
  logic advance_q;
  logic advance_next;
  logic slot_parity_q;
  logic valid1_q;
  logic valid2_q;
  logic valid3_q;
  logic valid4_q;
  logic valid5_q;
  logic valid6_q;
  logic valid7_q;
  logic issue;
  logic compact;
  logic ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q     <= 1'b0;
      slot_parity_q <= 1'b0;
      valid1_q      <= 1'b0;
      valid2_q      <= 1'b0;
      valid3_q      <= 1'b0;
      valid4_q      <= 1'b0;
      valid5_q      <= 1'b0;
      valid6_q      <= 1'b0;
      valid7_q      <= 1'b0;
    end else begin
      advance_q <= advance_next;

      if (advance_q) begin
        slot_parity_q <= !slot_parity_q;
        valid1_q      <= issue;
        valid2_q      <= valid1_q;
        valid3_q      <= valid2_q;
        valid4_q      <= valid3_q;
        valid5_q      <= valid4_q;
        valid6_q      <= valid5_q;
        valid7_q      <= valid6_q;
      end
    end
  end

  assign compact = advance_q && valid6_q;

  // ---------------------------------------------------------------------------
  // Ingress buffer and issue
  // ---------------------------------------------------------------------------
  logic                      head_valid;
  logic [QUARTER_BITS-1:0]   head_data;
  logic                      head_last;
  logic [THRESHOLD_BITS-1:0] head_threshold;
  logic [BEAT_BITS-1:0]      beat_q;
  logic [THRESHOLD_BITS-1:0] tile_threshold_q;
  logic [THRESHOLD_BITS-1:0] beat_threshold;

  ingress_buffer u_ingress_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (ingress_valid),
    .in_data        (ingress_data),
    .in_last        (ingress_last),
    .in_threshold   (threshold_value),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_last      (head_last),
    .head_threshold (head_threshold),
    .pop            (issue),
    .ingress_credit (ingress_credit)
  );

  // A beat enters only in a slot of its own parity, and only when the next
  // cycle is known to advance, so its read data is taken from the macro
  // outputs in the cycle after the read and never has to be held.
  assign issue = advance_q && advance_next && head_valid && ready
                 && (beat_q[0] == slot_parity_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
    end else if (config_tile_load) begin
      beat_q <= '0;
    end else if (issue) begin
      beat_q <= head_last ? '0 : beat_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && (beat_q == '0)) begin
      tile_threshold_q <= head_threshold;
    end
  end

  assign beat_threshold = (beat_q == '0) ? head_threshold : tile_threshold_q;

  // ---------------------------------------------------------------------------
  // Residual banks
  // ---------------------------------------------------------------------------
  logic [LANES*FP32_BITS-1:0] residual_read;
  logic [LANES*FP32_BITS-1:0] residual_write_q;
  logic [BEAT_BITS-1:0]       write_beat_q;

  residual_banks u_residual_banks (
    .clk          (clk),
    .rst          (rst),
    .read_enable  (issue),
    .read_beat    (beat_q),
    .read_data    (residual_read),
    .write_enable (advance_q && valid7_q),
    .write_beat   (write_beat_q),
    .write_data   (residual_write_q),
    .ready        (ready)
  );

  assign status_ready = ready;

  // ---------------------------------------------------------------------------
  // Position 1
  // ---------------------------------------------------------------------------
  logic                    stage1_clk;
  logic [QUARTER_BITS-1:0] gradient1_q;
  logic [META_BITS-1:0]    meta1_q;

  // The head is loaded whenever the pipeline moves, issued or not, to keep the
  // issue decision off the clock gate enable.
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance_q && head_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    gradient1_q <= head_data;
    meta1_q     <= {beat_q, head_last, beat_threshold};
  end

  // ---------------------------------------------------------------------------
  // Positions 2 to 5
  // ---------------------------------------------------------------------------
  logic                 operand_enable;
  logic                 add_enable;
  logic                 select_enable;
  logic                 meta2_clk;
  logic                 meta_add_clk;
  logic [META_BITS-1:0] meta2_q;
  logic [META_BITS-1:0] meta3_q;
  logic [META_BITS-1:0] meta4_q;
  logic [META_BITS-1:0] meta5_q;

  assign operand_enable = advance_q && valid1_q;
  assign add_enable     = advance_q && (valid2_q || valid3_q || valid4_q);
  assign select_enable  = advance_q && valid5_q;

  clock_gate u_meta2_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (meta2_clk)
  );

  always_ff @(posedge meta2_clk) begin
    meta2_q <= meta1_q;
  end

  clock_gate u_meta_add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gated_clk   (meta_add_clk)
  );

  always_ff @(posedge meta_add_clk) begin
    meta3_q <= meta2_q;
    meta4_q <= meta3_q;
    meta5_q <= meta4_q;
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES*FP32_BITS-1:0]   lane_sum;
  logic [LANES*BF16_BITS-1:0]   lane_value;
  logic [LANES-1:0]             lane_selected;
  logic [LANES*BUCKET_BITS-1:0] lane_bucket;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sparsify_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .operand_enable (operand_enable),
      .add_enable     (add_enable),
      .select_enable  (select_enable),
      .gradient       (gradient1_q[BF16_BITS*l +: BF16_BITS]),
      .residual       (residual_read[FP32_BITS*l +: FP32_BITS]),
      .threshold      (meta5_q[THRESHOLD_BITS-1:0]),
      .hist_base      (config_hist_base),
      .sum            (lane_sum[FP32_BITS*l +: FP32_BITS]),
      .value          (lane_value[BF16_BITS*l +: BF16_BITS]),
      .selected       (lane_selected[l]),
      .bucket         (lane_bucket[BUCKET_BITS*l +: BUCKET_BITS])
    );
  end

  // ---------------------------------------------------------------------------
  // Position 6: compaction
  // ---------------------------------------------------------------------------
  logic                                 meta6_clk;
  logic [BEAT_BITS-1:0]                 beat6_q;
  logic                                 last6_q;
  logic [LANES-1:0]                     kept;
  logic                                 kept_any;
  logic [3:0]                           word_count;
  logic [5:0]                           cap_next;
  logic [(LANES+1)*QUEUE_WORD_BITS-1:0] words;
  logic [3:0]                           entry_count;
  logic [LANES*(LOCAL_WORD_BITS-1)-1:0] entries;

  clock_gate u_meta6_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (meta6_clk)
  );

  always_ff @(posedge meta6_clk) begin
    beat6_q <= meta5_q[META_BITS-1 -: BEAT_BITS];
    last6_q <= meta5_q[THRESHOLD_BITS];
  end

  // The reservation a cycle ahead counts on the cap that the compactor
  // takes at beat 0, so the compactor takes it one cycle late
  logic [5:0] pair_cap_q;

  always_ff @(posedge clk) begin
    pair_cap_q <= config_pair_cap;
  end

  pair_compactor u_pair_compactor (
    .clk               (clk),
    .rst               (rst),
    .config_pair_cap   (pair_cap_q),
    .config_tile_start (config_tile_start),
    .config_tile_load  (config_tile_load),
    .compact           (compact),
    .selected          (lane_selected),
    .values            (lane_value),
    .beat              (beat6_q),
    .last              (last6_q),
    .kept              (kept),
    .kept_any          (kept_any),
    .word_count        (word_count),
    .cap_next          (cap_next),
    .words             (words),
    .entry_count       (entry_count),
    .entries           (entries)
  );

  magnitude_histogram u_histogram (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .count_enable    (compact),
    .buckets         (lane_bucket),
    .last            (last6_q),
    .histogram_valid (histogram_valid),
    .histogram_count (histogram_count),
    .histogram_last  (histogram_last)
  );

  egress_staging_queue u_staging_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write            (compact && (kept_any || last6_q)),
    .write_count      (entry_count),
    .write_entries    (entries),
    .local_pair_valid (local_pair_valid),
    .local_pair_data  (local_pair_data)
  );

  // ---------------------------------------------------------------------------
  // Position 7: residual write and local beat
  // ---------------------------------------------------------------------------
  logic                                 compact_clk;
  logic                                 local_beat_valid_q;
  logic [3:0]                           local_beat_count_q;
  logic [QUEUE_WORD_BITS-3:0]           local_word_q [LANES+1];

  // The residual write data is zero from reset on, which is what the clearing
  // pass of the residual banks writes.
  clock_gate u_compact_gate (
    .clk         (clk),
    .enable      (compact || rst),
    .test_enable (scan_en),
    .gated_clk   (compact_clk)
  );

  always_ff @(posedge compact_clk) begin
    write_beat_q       <= beat6_q;
    local_beat_count_q <= word_count;
    for (int j = 0; j <= LANES; j++) begin
      local_word_q[j] <= {words[QUEUE_WORD_BITS*j + SLICE_LSB + 2 +: QUEUE_WORD_BITS - SLICE_LSB - 2],
                          words[QUEUE_WORD_BITS*j +: SLICE_LSB]};
    end
    for (int l = 0; l < LANES; l++) begin
      if (rst || kept[l]) begin
        residual_write_q[FP32_BITS*l +: FP32_BITS] <= '0;
      end else begin
        residual_write_q[FP32_BITS*l +: FP32_BITS] <= lane_sum[FP32_BITS*l +: FP32_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_beat_valid_q <= 1'b0;
    end else begin
      local_beat_valid_q <= compact;
    end
  end

  assign local_beat_valid = local_beat_valid_q;
  assign local_beat_count = local_beat_count_q;
  // Element bits 4:3 are zero in every word and are not registered
  always_comb begin
    for (int j = 0; j <= LANES; j++) begin
      local_beat_words[QUEUE_WORD_BITS*j +: QUEUE_WORD_BITS] = {
        local_word_q[j][QUEUE_WORD_BITS-3:SLICE_LSB],
        2'b00,
        local_word_q[j][SLICE_LSB-1:0]
      };
    end
  end

  // ---------------------------------------------------------------------------
  // Egress credits
  // ---------------------------------------------------------------------------
  // Each pair and each end marker takes the egress buffer word it will fill
  logic [3:0] credit_take;
  logic [6:0] credits;

  assign credit_take = compact ? word_count : 4'd0;

  egress_credit_counter u_credit_counter (
    .clk           (clk),
    .rst           (rst),
    .take          (credit_take),
    .credit_return (egress_credit_return),
    .credits       (credits)
  );

  // ---------------------------------------------------------------------------
  // Advance, one cycle ahead
  // ---------------------------------------------------------------------------
  // advance_q is computed a cycle early so that the clock gates, the valid
  // bits and the macro enables see a flop. The beat due at compaction in the
  // next cycle reserves the words it will use. A held beat reserves the pairs
  // that its registered selection keeps under the cap, and a beat moving up
  // from the adders the pairs that the cap still allows after the beat
  // compacting now, at most LANES. A last beat adds its end marker. At beat 0
  // the cap is the configured one, which the compactor takes in the next
  // cycle. The credits and queue words of the beat compacting now come from
  // the reservation made for it a cycle earlier. local_queue_free counts
  // every word presented before the current cycle.
  logic [3:0] next_words;
  logic [3:0] words_reserved_q;
  logic [3:0] selected_count;
  logic [3:0] moving_pairs;
  logic [3:0] held_first_pairs;
  logic [5:0] moving_cap;
  logic       moving_first;
  logic       moving_last;
  logic [7:0] credit_estimate;
  logic [3:0] words_in_flight;
  logic [9:0] queue_room;

  always_comb begin
    selected_count = '0;
    for (int l = 0; l < LANES; l++) begin
      selected_count = selected_count + 4'(lane_selected[l]);
    end
  end

  assign moving_first = meta5_q[META_BITS-1 -: BEAT_BITS] == '0;
  assign moving_last  = meta5_q[THRESHOLD_BITS];
  assign moving_cap   = moving_first ? config_pair_cap : cap_next;
  assign moving_pairs = (moving_cap >= 6'(LANES)) ? 4'(LANES) : moving_cap[3:0];

  assign held_first_pairs = (6'(selected_count) < config_pair_cap) ? selected_count : config_pair_cap[3:0];

  always_comb begin
    if (advance_q) begin
      next_words = valid5_q ? moving_pairs + 4'(moving_last) : 4'd0;
    end else if (beat6_q == '0) begin
      next_words = valid6_q ? held_first_pairs + 4'(last6_q) : 4'd0;
    end else begin
      next_words = valid6_q ? word_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    words_reserved_q <= next_words;
  end

  assign credit_estimate = {1'b0, credits} + 8'(egress_credit_return)
                           - (compact ? 8'(words_reserved_q) : 8'd0);
  assign words_in_flight = local_beat_valid_q ? local_beat_count_q : 4'd0;
  assign queue_room      = {2'b00, local_queue_free} - 10'(words_in_flight)
                           - (compact ? 10'(words_reserved_q) : 10'd0);

  assign advance_next = !credit_estimate[7]
                        && (credit_estimate[6:0] >= 7'(next_words))
                        && !queue_room[9]
                        && (queue_room[8:0] >= 9'(next_words));

endmodule
