// =============================================================================
// scan_unchained.v - a flop on no chain
// =============================================================================
module tiny (clk, d, q, scan_en, scan_in, scan_out);
 input clk;
 input d;
 output q;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se;
 wire gclk;
 wire a_qn;
 wire a_inv;
 wire b_qn;
 wire c_si;
 wire c_qn;
 wire meta_qn;
 wire e_qn;
 wire e_inv;
 wire tie;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 ICGx2_ASAP7_75t_SL \u_gate.u_icg  (.CLK(clk),
    .ENA(d),
    .SE(se),
    .GCLK(gclk));

 SDFHx1_ASAP7_75t_L \u_a.state_q$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(a_qn),
    .SE(se),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R scan_inverter (.A(a_qn),
    .Y(a_inv));
 SDFHx1_ASAP7_75t_L \u_b.state_q$_DFF_P_  (.CLK(gclk),
    .D(a_qn),
    .QN(b_qn),
    .SE(se),
    .SI(a_inv));

 HB1xp67_ASAP7_75t_R hold_buffer (.A(scan_in[1]),
    .Y(c_si));
 SDFHx2_ASAP7_75t_L \u_c.state_q$_DFF_P_  (.CLK(clk),
    .D(b_qn),
    .QN(c_qn),
    .SE(scan_en),
    .SI(c_si));
 SDFHx1_ASAP7_75t_L \u_sync.meta$_DFF_P_  (.CLK(gclk),
    .D(c_qn),
    .QN(meta_qn),
    .SE(scan_en),
    .SI(c_qn));
 SDFHx1_ASAP7_75t_L \u_sync.sync$_DFF_P_  (.CLK(clk),
    .D(meta_qn),
    .QN(e_qn),
    .SE(scan_en),
    .SI(meta_qn));
 INVx2_ASAP7_75t_SL output_inverter (.A(e_qn),
    .Y(e_inv));

 SDFHx1_ASAP7_75t_L \u_d.state_q$_DFF_P_  (.CLK(clk),
    .D(e_qn),
    .SE(scan_en),
    .SI(d));

 TIELOx1_ASAP7_75t_L spare_tie (.L(tie));
 SDFHx1_ASAP7_75t_L spare_0 (.CLK(tie),
    .D(tie),
    .SE(tie),
    .SI(tie));

 assign scan_out[0] = b_qn;
 assign scan_out[1] = e_inv;
 assign q = e_inv;
endmodule
