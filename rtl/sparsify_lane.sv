// =============================================================================
// sparsify_lane.sv - residual add, threshold compare, histogram bucket
// =============================================================================

module sparsify_lane
  import are_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  input  logic                      operand_enable,
  input  logic                      add_enable,
  input  logic                      select_enable,

  input  logic [BF16_BITS-1:0]      gradient,
  input  logic [FP32_BITS-1:0]      residual,
  input  logic [THRESHOLD_BITS-1:0] threshold,
  input  logic [7:0]                hist_base,

  output logic [FP32_BITS-1:0]      sum,
  output logic [BF16_BITS-1:0]      value,
  output logic                      selected,
  output logic [BUCKET_BITS-1:0]    bucket
);

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------
  logic                 operand_clk;
  logic [BF16_BITS-1:0] gradient_q;
  logic [FP32_BITS-1:0] residual_q;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    gradient_q <= gradient;
    residual_q <= residual;
  end

  // ---------------------------------------------------------------------------
  // FP32 add
  // ---------------------------------------------------------------------------
  logic                 add_clk;
  logic [FP32_BITS-1:0] widened;
  logic [FP32_BITS-1:0] raw_sum;

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  bf16_to_fp32 u_widen (
    .value (gradient_q),
    .fp32  (widened)
  );

  // The gated clock carries the stall, so the adder's own enable is tied high
  fp32_add u_add (
    .clk    (add_clk),
    .enable (1'b1),
    .a      (widened),
    .b      (residual_q),
    .sum    (raw_sum)
  );

  // ---------------------------------------------------------------------------
  // Compare, round, bucket
  // ---------------------------------------------------------------------------
  logic                   over_threshold;
  logic [BF16_BITS-1:0]   rounded;
  logic [8:0]             exponent_offset;
  logic [BUCKET_BITS-1:0] raw_bucket;

  assign over_threshold = raw_sum[30:0] >= {threshold, 16'h0000};

  fp32_to_bf16 u_round (
    .value (raw_sum),
    .bf16  (rounded)
  );

  assign exponent_offset = {1'b0, raw_sum[30:23]} - {1'b0, hist_base};

  always_comb begin
    if (exponent_offset[8]) begin
      raw_bucket = '0;
    end else if (exponent_offset[7:5] != '0) begin
      raw_bucket = 5'd31;
    end else begin
      raw_bucket = exponent_offset[4:0];
    end
  end

  logic                   select_clk;
  logic [FP32_BITS-1:0]   sum_q;
  logic [BF16_BITS-1:0]   value_q;
  logic                   selected_q;
  logic [BUCKET_BITS-1:0] bucket_q;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    sum_q      <= raw_sum;
    value_q    <= rounded;
    selected_q <= over_threshold;
    bucket_q   <= raw_bucket;
  end

  assign sum      = sum_q;
  assign value    = value_q;
  assign selected = selected_q;
  assign bucket   = bucket_q;

endmodule
