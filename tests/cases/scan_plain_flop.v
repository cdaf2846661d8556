// u_regs.overrun_q is a flop of a non-scan cell; the core reset synchronizer's non-scan flops are listed exceptions
module astern_cms (core_clk, core_rst_n, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire high;
 wire q0;
 wire overrun;
 wire sync0;
 wire sync1;
 wire se0;

 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(se0));
 SDFHx1_ASAP7_75t_L \u_regs.status_q$_DFF_P_  (.CLK(core_clk),
    .QN(q0),
    .D(overrun),
    .SE(se0),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_regs.snapshot_q$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(sync1),
    .SE(se0),
    .SI(q0));
 DFFHQNx1_ASAP7_75t_L \u_regs.overrun_q$_DFF_P_  (.CLK(core_clk),
    .QN(overrun),
    .D(q0));
 DFFASRHQNx1_ASAP7_75t_L \u_core_reset.sync_q[0]$_DFF_PN0_  (.CLK(core_clk),
    .D(high),
    .QN(sync0),
    .RESETN(core_rst_n),
    .SETN(high));
 DFFASRHQNx1_ASAP7_75t_L \u_core_reset.sync_q[1]$_DFF_PN0_  (.CLK(core_clk),
    .D(sync0),
    .QN(sync1),
    .RESETN(core_rst_n),
    .SETN(high));
 TIEHIx1_ASAP7_75t_L tie (.H(high));
endmodule
