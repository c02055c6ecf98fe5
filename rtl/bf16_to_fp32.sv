// =============================================================================
// bf16_to_fp32.sv - BF16 widening with subnormal flush
// =============================================================================

module bf16_to_fp32 (
  input  logic [15:0] value,
  output logic [31:0] fp32
);

  always_comb begin
    if (value[14:7] == 8'h00) begin
      fp32 = {value[15], 31'h0};
    end else begin
      fp32 = {value, 16'h0000};
    end
  end

endmodule
