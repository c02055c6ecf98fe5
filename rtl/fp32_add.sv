// =============================================================================
// fp32_add.sv - three-stage binary32 adder, flush to zero
// =============================================================================

module fp32_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ---------------------------------------------------------------------------
  // Stage 1: classify, order by exponent, align
  // ---------------------------------------------------------------------------
  logic        a_zero;
  logic        b_zero;
  logic        a_all_ones;
  logic        b_all_ones;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_zero     = a[30:23] == 8'h00;
  assign b_zero     = b[30:23] == 8'h00;
  assign a_all_ones = a[30:23] == 8'hFF;
  assign b_all_ones = b[30:23] == 8'hFF;
  assign a_nan      = a_all_ones && (a[22:0] != '0);
  assign b_nan      = b_all_ones && (b[22:0] != '0);
  assign a_inf      = a_all_ones && (a[22:0] == '0);
  assign b_inf      = b_all_ones && (b[22:0] == '0);

  // Subnormal inputs become zeros of the same sign
  assign a_mantissa = a_zero ? 24'h0 : {1'b1, a[22:0]};
  assign b_mantissa = b_zero ? 24'h0 : {1'b1, b[22:0]};

  // Both exponent differences in parallel, so the shift amount does not wait
  // for the order decision.
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        a_first;
  logic [7:0]  distance;
  logic        far;

  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = b[30:23] - a[30:23];
  assign a_first   = !a_minus_b[8];
  assign distance  = a_first ? a_minus_b[7:0] : b_minus_a;
  assign far       = distance[7:5] != '0;

  logic        large_sign;
  logic        small_sign;
  logic [7:0]  large_exponent;
  logic [23:0] large_mantissa;
  logic [23:0] small_mantissa;

  assign large_sign     = a_first ? a[31] : b[31];
  assign small_sign     = a_first ? b[31] : a[31];
  assign large_exponent = a_first ? a[30:23] : b[30:23];
  assign large_mantissa = a_first ? a_mantissa : b_mantissa;
  assign small_mantissa = a_first ? b_mantissa : a_mantissa;

  // Align with guard, round and sticky bits. A distance of 32 or more is
  // applied after the shifter, to keep its decode off the shift path.
  logic [26:0] small_extended;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        sticky;
  logic [26:0] small_aligned;

  assign small_extended = {small_mantissa, 3'b000};
  assign small_shifted  = small_extended >> distance[4:0];
  assign lost_mask      = ~(27'h7FF_FFFF << distance[4:0]);
  assign sticky         = (small_extended & lost_mask) != '0;

  always_comb begin
    if (far) begin
      small_aligned = {26'h0, small_mantissa != '0};
    end else begin
      small_aligned = {small_shifted[26:1], small_shifted[0] | sticky};
    end
  end

  // Equal exponents and a larger mantissa in b: swap the operands, so the
  // subtraction never goes negative. The shift is zero in that case.
  logic        reverse;
  logic [23:0] left_mantissa;
  logic [26:0] right_operand;

  assign reverse       = (a[30:23] == b[30:23]) && (a_mantissa < b_mantissa);
  assign left_mantissa = reverse ? small_mantissa : large_mantissa;
  assign right_operand = reverse ? {large_mantissa, 3'b000} : small_aligned;

  // Special results
  logic       nan_result;
  logic       inf_result;
  logic       inf_sign;

  assign nan_result = a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
  assign inf_result = a_inf || b_inf;
  assign inf_sign   = a_inf ? a[31] : b[31];

  logic        s1_sign_q;
  logic        s1_subtract_q;
  logic [7:0]  s1_exponent_q;
  logic [23:0] s1_left_q;
  logic [26:0] s1_right_q;
  logic        s1_nan_q;
  logic        s1_inf_q;
  logic        s1_inf_sign_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_sign_q     <= reverse ? small_sign : large_sign;
      s1_subtract_q <= a[31] ^ b[31];
      s1_exponent_q <= large_exponent;
      s1_left_q     <= left_mantissa;
      s1_right_q    <= right_operand;
      s1_nan_q      <= nan_result;
      s1_inf_q      <= inf_result;
      s1_inf_sign_q <= inf_sign;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: add or subtract, count leading zeros
  // ---------------------------------------------------------------------------
  logic [27:0] right_inverted;
  // verilator lint_off UNUSEDSIGNAL
  logic [28:0] carry_in_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [27:0] raw_sum;

  // The carry-in rides in an extra low bit, so the adder has two rows
  assign right_inverted = {1'b0, s1_right_q} ^ {28{s1_subtract_q}};
  assign carry_in_sum   = {1'b0, s1_left_q, 3'b000, 1'b1} + {right_inverted, s1_subtract_q};
  assign raw_sum        = carry_in_sum[28:1];

  // Leading zeros below the carry bit, 27 when the sum is zero
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (raw_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  logic        s2_sign_q;
  logic        s2_subtract_q;
  logic [7:0]  s2_exponent_q;
  logic [27:0] s2_sum_q;
  logic [4:0]  s2_leading_zeros_q;
  logic        s2_nan_q;
  logic        s2_inf_q;
  logic        s2_inf_sign_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_sign_q          <= s1_sign_q;
      s2_subtract_q      <= s1_subtract_q;
      s2_exponent_q      <= s1_exponent_q;
      s2_sum_q           <= raw_sum;
      s2_leading_zeros_q <= leading_zeros;
      s2_nan_q           <= s1_nan_q;
      s2_inf_q           <= s1_inf_q;
      s2_inf_sign_q      <= s1_inf_sign_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: normalize, round to nearest even, pack
  // ---------------------------------------------------------------------------
  logic        carry_out;
  logic        sum_zero;
  logic [26:0] normalized;

  assign carry_out = s2_sum_q[27];
  assign sum_zero  = s2_sum_q == '0;

  // A carry shifts right by one and folds the lost bit into sticky
  always_comb begin
    if (carry_out) begin
      normalized = {s2_sum_q[27:2], s2_sum_q[1] | s2_sum_q[0]};
    end else begin
      normalized = s2_sum_q[26:0] << s2_leading_zeros_q;
    end
  end

  logic        round_up;
  logic [24:0] rounded;

  assign round_up = normalized[2] && (normalized[1] || normalized[0] || normalized[3]);
  assign rounded  = {1'b0, normalized[26:3]} + 25'(round_up);

  // Biased exponent, signed, before and after a rounding carry
  logic signed [9:0] exponent;
  logic signed [9:0] final_exponent;

  assign exponent       = carry_out ? $signed({2'b00, s2_exponent_q}) + 10'sd1
                                      : $signed({2'b00, s2_exponent_q})
                                        - $signed({5'b00000, s2_leading_zeros_q});
  assign final_exponent = exponent + $signed(10'(rounded[24]));

  logic [22:0] fraction;

  assign fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  logic [31:0] result;

  always_comb begin
    if (s2_nan_q) begin
      result = QUIET_NAN;
    end else if (s2_inf_q) begin
      result = {s2_inf_sign_q, 8'hFF, 23'h0};
    end else if (sum_zero) begin
      // x + (-x) is +0, (-0) + (-0) is -0
      result = {s2_sign_q && !s2_subtract_q, 31'h0};
    end else if (final_exponent < 10'sd1) begin
      result = {s2_sign_q, 31'h0};
    end else if (final_exponent > 10'sd254) begin
      result = {s2_sign_q, 8'hFF, 23'h0};
    end else begin
      result = {s2_sign_q, final_exponent[7:0], fraction};
    end
  end

  logic [31:0] s3_sum_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      s3_sum_q <= result;
    end
  end

  assign sum = s3_sum_q;

endmodule
