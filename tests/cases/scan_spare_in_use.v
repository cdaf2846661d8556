// spare_row0_sdfhx1_0 is in use, with its D from logic, but on no chain; the unused spare may stay off
module astern_cms (core_clk, scan_en, ing_mirror, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input ing_mirror;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire low;
 wire mirror_d;
 wire mirror_qn;
 wire se0;

 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(se0));
 SDFHx1_ASAP7_75t_L \u_regs.overrun_q$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(mirror_qn),
    .SE(se0),
    .SI(scan_in[0]));
 AO22x1_ASAP7_75t_L spare_row0_ao22x1_0 (.A1(ing_mirror),
    .A2(ing_mirror),
    .B1(low),
    .B2(low),
    .Y(mirror_d));
 SDFHx1_ASAP7_75t_L spare_row0_sdfhx1_0 (.CLK(core_clk),
    .QN(mirror_qn),
    .D(mirror_d),
    .SE(low),
    .SI(low));
 SDFHx1_ASAP7_75t_L spare_row0_sdfhx1_1 (.CLK(core_clk),
    .D(low),
    .SE(low),
    .SI(low));
 TIELOx1_ASAP7_75t_L tie (.L(low));
endmodule
