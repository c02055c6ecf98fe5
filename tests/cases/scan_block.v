// =============================================================================
// scan_block.v - hard block with two one-flop chains
// =============================================================================
module block (clk, d, q, scan_en, scan_in, scan_out);
 input clk;
 input d;
 output q;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_qn;
 wire second_qn;
 wire leaf_clk;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(leaf_clk));
 SDFHx1_ASAP7_75t_L \first_q$_DFF_P_  (.CLK(leaf_clk),
    .D(d),
    .QN(first_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \second_q$_DFF_P_  (.CLK(leaf_clk),
    .D(first_qn),
    .QN(second_qn),
    .SE(scan_en),
    .SI(scan_in[1]));

 assign scan_out[0] = first_qn;
 assign scan_out[1] = second_qn;
 assign q = second_qn;
endmodule
