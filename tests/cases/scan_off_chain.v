// u_sweep.pass_advances_q[0] is a scan flop on no chain; the spare on chain 0, the spare off it and the tick
// synchronizer's first stage are allowed by their exceptions
module astern_cms (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire low;
 wire q0;
 wire tick0;
 wire advance;
 wire se0;

 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(se0));
 SDFHx1_ASAP7_75t_L \u_regs.overrun_q$_DFF_P_  (.CLK(core_clk),
    .QN(q0),
    .D(advance),
    .SE(se0),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L spare_decoder_sdfhx1_0 (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(low),
    .SE(se0),
    .SI(q0));
 SDFHx1_ASAP7_75t_L spare_row0_sdfhx1_0 (.CLK(core_clk),
    .D(low),
    .SE(low),
    .SI(low));
 SDFHx1_ASAP7_75t_L \u_epoch.u_tick_sync.stage_q[0]$_DFF_P_  (.CLK(core_clk),
    .QN(tick0),
    .D(low),
    .SE(se0),
    .SI(low));
 SDFHx1_ASAP7_75t_L \u_sweep.pass_advances_q[0]$_DFFE_PP_  (.CLK(core_clk),
    .QN(advance),
    .D(tick0),
    .SE(se0),
    .SI(q0));
 TIELOx1_ASAP7_75t_L tie (.L(low));
endmodule
