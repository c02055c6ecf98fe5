// =============================================================================
// egress_credit_counter.sv - word credits for the egress buffer
// =============================================================================

module egress_credit_counter
  import are_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic [3:0] take,
  input  logic       credit_return,

  output logic [6:0] credits
);

  logic [6:0] credits_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 7'(EGRESS_CREDITS);
    end else begin
      credits_q <= credits_q + 7'(credit_return) - 7'(take);
    end
  end

  assign credits = credits_q;

endmodule
