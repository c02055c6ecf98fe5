// =============================================================================
// scan_top.v - top with a hard block on chain 0 and a fabric chain
// =============================================================================
module top (clk, hclk, d, q, scan_en, scan_in, scan_out);
 input clk;
 input hclk;
 input d;
 output q;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire [1:0] block_scan_out;
 wire block_q;
 wire own_qn;
 wire fabric_qn;

 block u_block (.clk(clk),
    .d(d),
    .q(block_q),
    .scan_en(scan_en),
    .scan_in({block_scan_out[0], scan_in[0]}),
    .scan_out(block_scan_out));
 SDFHx1_ASAP7_75t_L \own_q$_DFF_P_  (.CLK(clk),
    .D(block_q),
    .QN(own_qn),
    .SE(scan_en),
    .SI(block_scan_out[1]));
 SDFHx1_ASAP7_75t_L \fabric_q$_DFF_P_  (.CLK(hclk),
    .D(own_qn),
    .QN(fabric_qn),
    .SE(scan_en),
    .SI(scan_in[1]));

 assign scan_out[0] = own_qn;
 assign scan_out[1] = fabric_qn;
 assign q = fabric_qn;
endmodule
