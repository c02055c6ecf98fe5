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

  // Position of the lowest one as a balanced tree of pair merges, five mux
  // levels deep. The argument always holds a one.
  function automatic logic [4:0] trailing_zeros(input logic [31:0] bits);
    logic [31:0]      found;
    logic [31:0][4:0] position;
    found    = bits;
    position = '0;
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < (16 >> level); j++) begin
        if (found[2*j]) begin
          position[j] = position[2*j];
        end else begin
          position[j] = position[2*j+1] | 5'(1 << level);
        end
        found[j] = found[2*j] | found[2*j+1];
      end
    end
    return position[0];
  endfunction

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

  // Both exponent differences in parallel, and each operand aligned by its
  // own difference, so neither shifter waits for the order decision.
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        a_first;
  logic        exponent_equal;

  assign a_minus_b      = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a      = b[30:23] - a[30:23];
  assign a_first        = !a_minus_b[8];
  assign exponent_equal = a[30:23] == b[30:23];

  // Sticky is set when the lowest one of the shifted operand falls below the
  // guard position. Its trailing zero count is ready long before the
  // difference, so this is a short compare instead of a masked OR.
  logic [4:0]  a_lowest_one;
  logic [4:0]  b_lowest_one;
  logic        a_sticky;
  logic        b_sticky;

  assign a_lowest_one = trailing_zeros({8'hFF, a_mantissa}) + 5'd3;
  assign b_lowest_one = trailing_zeros({8'hFF, b_mantissa}) + 5'd3;
  assign a_sticky     = !a_zero && (b_minus_a > 8'(a_lowest_one));
  assign b_sticky     = !b_zero && (a_minus_b[7:0] > 8'(b_lowest_one));

  // Align with guard, round and sticky bits. A difference of 32 or more
  // leaves only the sticky bit.
  logic [26:0] a_shifted;
  logic [26:0] b_shifted;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;

  assign a_shifted = {a_mantissa, 3'b000} >> b_minus_a[4:0];
  assign b_shifted = {b_mantissa, 3'b000} >> a_minus_b[4:0];

  always_comb begin
    if (b_minus_a[7:5] != '0) begin
      a_aligned = {26'h0, !a_zero};
    end else begin
      a_aligned = {a_shifted[26:1], a_shifted[0] | a_sticky};
    end

    if (a_minus_b[7:5] != '0) begin
      b_aligned = {26'h0, !b_zero};
    end else begin
      b_aligned = {b_shifted[26:1], b_shifted[0] | b_sticky};
    end
  end

  // Equal exponents and a larger mantissa in b: b becomes the left operand,
  // so the subtraction never goes negative. The shift is zero in that case.
  logic        reverse;
  logic        a_left;
  logic [23:0] left_mantissa;
  logic [26:0] right_operand;

  assign reverse       = exponent_equal && (a[22:0] < b[22:0]);
  assign a_left        = a_first && !reverse;
  assign left_mantissa = a_left ? a_mantissa : b_mantissa;

  always_comb begin
    if (reverse) begin
      right_operand = {a_mantissa, 3'b000};
    end else if (a_first) begin
      right_operand = b_aligned;
    end else begin
      right_operand = a_aligned;
    end
  end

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
      s1_sign_q     <= a_left ? a[31] : b[31];
      s1_subtract_q <= a[31] ^ b[31];
      s1_exponent_q <= a_first ? a[30:23] : b[30:23];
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
  logic [31:0] sum_reversed;
  logic [4:0]  leading_zeros;

  always_comb begin
    sum_reversed = '1;
    for (int i = 0; i < 27; i++) begin
      sum_reversed[i] = raw_sum[26 - i];
    end
  end

  assign leading_zeros = trailing_zeros(sum_reversed);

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

  // Biased exponent, signed, with the range checks made for both outcomes
  // of the rounding carry, which is the last bit to settle.
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_carried;
  logic              tiny;
  logic              huge;
  logic [7:0]        final_exponent;
  logic [22:0]       fraction;

  assign exponent         = carry_out ? $signed({2'b00, s2_exponent_q}) + 10'sd1
                                        : $signed({2'b00, s2_exponent_q})
                                          - $signed({5'b00000, s2_leading_zeros_q});
  assign exponent_carried = exponent + 10'sd1;
  assign tiny             = rounded[24] ? exponent_carried < 10'sd1 : exponent < 10'sd1;
  assign huge             = rounded[24] ? exponent_carried > 10'sd254 : exponent > 10'sd254;
  assign final_exponent   = rounded[24] ? exponent_carried[7:0] : exponent[7:0];
  assign fraction         = rounded[24] ? rounded[23:1] : rounded[22:0];

  logic [31:0] result;

  always_comb begin
    if (s2_nan_q) begin
      result = QUIET_NAN;
    end else if (s2_inf_q) begin
      result = {s2_inf_sign_q, 8'hFF, 23'h0};
    end else if (sum_zero) begin
      // x + (-x) is +0, (-0) + (-0) is -0
      result = {s2_sign_q && !s2_subtract_q, 31'h0};
    end else if (tiny) begin
      result = {s2_sign_q, 31'h0};
    end else if (huge) begin
      result = {s2_sign_q, 8'hFF, 23'h0};
    end else begin
      result = {s2_sign_q, final_exponent, fraction};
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
