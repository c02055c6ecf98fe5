module slice(clk, ingress_valid);
  input clk;
  input ingress_valid;
  wire q0;
  fakeram_256x64 \u_residual.u_macro  (
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_R \state_q[0]$_DFF_P_  (
    .QN(q0),
    .CLK(clk),
    .D(ingress_valid)
  );
  DFFHQNx1_ASAP7_75t_R \state_q[1]$_DFF_P_  (
    .QN(),
    .CLK(clk),
    .D(q0)
  );
  DFFHQNx1_ASAP7_75t_R \state_q[2]$_DFF_P_  (
    .QN(),
    .CLK(clk),
    .D(q0)
  );
  DFFHQNx1_ASAP7_75t_R \state_q[3]$_DFF_P_  (
    .QN(),
    .CLK(clk),
    .D(q0)
  );
endmodule
