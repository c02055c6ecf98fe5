module slice(clk, ingress_valid);
  input clk;
  input ingress_valid;
  fakeram_256x64 \u_residual.u_macro  (
    .clk(clk)
  );
  fakeram_256x64 \u_accumulator.u_macro  (
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_R \state_q[0]$_DFF_P_  (
    .QN(),
    .CLK(clk),
    .D(ingress_valid)
  );
endmodule
