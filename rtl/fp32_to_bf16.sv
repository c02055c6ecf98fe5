// =============================================================================
// fp32_to_bf16.sv - FP32 to BF16, round to nearest even
// =============================================================================

module fp32_to_bf16 (
  input  logic [31:0] value,
  output logic [15:0] bf16
);

  logic nan;
  logic round_up;

  assign nan      = (value[30:23] == 8'hFF) && (value[22:0] != '0);
  assign round_up = value[15] && ((value[14:0] != '0) || value[16]);

  // A carry out of the mantissa moves into the exponent, so the largest
  // finite values round to infinity.
  always_comb begin
    if (nan) begin
      bf16 = 16'h7FC0;
    end else begin
      bf16 = value[31:16] + 16'(round_up);
    end
  end

endmodule
