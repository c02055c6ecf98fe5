// Changed netlist of the merge case in which the only term that the patch
// finds reads u1's own net: r1 and r3 take a | b | c through n1 | c
module tiny (a, b, c, d, clk, scan_en, scan_in, y, z);
  input a;
  input b;
  input c;
  input d;
  input clk;
  input scan_en;
  input scan_in;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  OR2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_R _2_ (.A(n1), .B(c), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(n3), .QN(n2));
  DFFHQNx1_ASAP7_75t_L \r3$_DFF_P_  (.CLK(clk), .D(n3), .QN(n5));
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  (.CLK(clk), .D(n2), .QN(n4));
  INVx1_ASAP7_75t_R _3_ (.A(n4), .Y(y));
  INVx1_ASAP7_75t_R _4_ (.A(n5), .Y(z));
endmodule
