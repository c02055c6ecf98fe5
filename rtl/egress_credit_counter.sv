// =============================================================================
// egress_credit_counter.sv - beat credits for the egress buffer
// =============================================================================

module egress_credit_counter
  import are_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic [1:0] take,
  input  logic       credit_return,

  output logic [3:0] credits
);

  logic [3:0] credits_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 4'(EGRESS_CREDITS);
    end else begin
      credits_q <= credits_q + 4'(credit_return) - 4'(take);
    end
  end

  assign credits = credits_q;

endmodule
