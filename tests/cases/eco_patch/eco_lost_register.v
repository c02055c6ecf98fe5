// Changed netlist of the small ECO case without register r2, which the
// frozen layout cannot lose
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
  AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R _3_ (.A(n2), .Y(y));
endmodule
