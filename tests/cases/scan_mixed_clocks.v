// chain 0 enters the tick synchronizer's first stage, and chain 1 mixes core_clk and ref_clk
module astern_cms (core_clk, ref_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input ref_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire d0;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire se0;

 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(se0));
 SDFHx1_ASAP7_75t_L \u_regs.a_q$_DFF_P_  (.CLK(core_clk),
    .QN(q0),
    .D(d0),
    .SE(se0),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_epoch.u_tick_sync.stage_q[0]$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(d0),
    .SE(se0),
    .SI(q0));
 SDFHx1_ASAP7_75t_L \u_regs.b_q$_DFF_P_  (.CLK(core_clk),
    .QN(q2),
    .D(d0),
    .SE(se0),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_tick.toggle_q$_DFF_P_  (.CLK(ref_clk),
    .QN(scan_out[1]),
    .D(q2),
    .SE(se0),
    .SI(q2));
 TIELOx1_ASAP7_75t_L tie (.L(d0));
endmodule
