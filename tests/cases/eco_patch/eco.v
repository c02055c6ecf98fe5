// Changed netlist of the small ECO case: r1 takes (a & b) | c
module tiny (a, b, c, clk, scan_en, scan_in, y);
  input a;
  input b;
  input c;
  input clk;
  input scan_en;
  input scan_in;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_R _2_ (.A(n1), .B(c), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(n3), .QN(n2));
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  (.CLK(clk), .D(n2), .QN(n4));
  INVx1_ASAP7_75t_R _3_ (.A(n4), .Y(y));
endmodule
