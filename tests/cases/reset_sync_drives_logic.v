// the second asynchronous stage feeds a data register's logic beside the plain stages
module reset_sync_drives_logic(core_clk, core_rst_n, scan_mode, scan_en, data_in, data_out);
  input core_clk;
  input core_rst_n;
  input scan_mode;
  input scan_en;
  input data_in;
  output data_out;
  wire high;
  wire sync0_n;
  wire sync0;
  wire sync1_n;
  wire sync1;
  wire delay0_n;
  wire delay0;
  wire delay1_n;
  wire delay1;
  wire scan_mode_n;
  wire reset_n;
  wire valid_next;
  wire valid_n;

  TIEHIx1_ASAP7_75t_L tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset.sync_q[0]  (.QN(sync0_n), .CLK(core_clk), .D(high), .RESETN(core_rst_n), .SETN(high));
  INVx1_ASAP7_75t_L sync0_inv (.A(sync0_n), .Y(sync0));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset.sync_q[1]  (.QN(sync1_n), .CLK(core_clk), .D(sync0), .RESETN(core_rst_n), .SETN(high));
  INVx1_ASAP7_75t_L sync1_inv (.A(sync1_n), .Y(sync1));
  DFFHQNx1_ASAP7_75t_L \u_core_reset.delay_q[0]  (.QN(delay0_n), .CLK(core_clk), .D(sync1));
  INVx1_ASAP7_75t_L delay0_inv (.A(delay0_n), .Y(delay0));
  DFFHQNx1_ASAP7_75t_L \u_core_reset.delay_q[1]  (.QN(delay1_n), .CLK(core_clk), .D(delay0));
  INVx1_ASAP7_75t_L delay1_inv (.A(delay1_n), .Y(delay1));
  INVx1_ASAP7_75t_L scan_mode_inv (.A(scan_mode), .Y(scan_mode_n));
  AO22x1_ASAP7_75t_L reset_mux (.A1(scan_mode), .A2(core_rst_n), .B1(scan_mode_n), .B2(delay1), .Y(reset_n));
  AND3x1_ASAP7_75t_L valid_gate (.A(data_in), .B(reset_n), .C(sync1), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_L \u_egress.valid_q  (.QN(valid_n), .CLK(core_clk), .D(valid_next));
  INVx1_ASAP7_75t_L valid_inv (.A(valid_n), .Y(data_out));
endmodule
