# times in ps, capacitance in fF

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ref_clk
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 25 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# shift mode
# scan_mode bypasses the reset synchronizers during test.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]

# scan ports, chains 0 to 6 on core_clk and chain 7 on ref_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ref_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ref_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[7]}]

# scan_en selects the scan input of every scan flop and opens every clock gate. The tester changes it between the
# last shift edge and the capture edge and back, so it has the test ports' budget, and each SE pin must see it
# before the next edge of its clock.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# functional ports, held to the same budget while shifting
set ingress [get_ports {ing_valid ing_key[*] ing_handle[*] ing_type[*] ing_mirror}]
set_input_delay {*}$core_outside -max 4000 $ingress
set_input_delay {*}$core_outside -min 0 $ingress
set egress [get_ports {ing_ready egr_valid egr_handle[*] egr_estimate[*] egr_heavy egr_rdata[*]}]
set_output_delay {*}$core_outside -max 4000 $egress
set_output_delay {*}$core_outside -min 0 $egress

# tick crossing
# The bound is one core period of the functional mode, 800 ps in the 1.25 GHz speed grade (CORE_CLK_PERIOD).
if {[info exists ::env(CORE_CLK_PERIOD)]} {
  set core_period $::env(CORE_CLK_PERIOD)
} else {
  set core_period 888
}
# The toggle is sampled by the three-stage synchronizer in the core domain, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_tick.toggle_q*] -to [get_cells u_epoch.u_tick_sync.*]
# Hold has no meaning on an asynchronous crossing.
set_false_path -hold -from [get_cells u_tick.toggle_q*] -to [get_cells u_epoch.u_tick_sync.*]

# reset inputs, which scan_mode passes straight to the logic while shifting
set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ref_outside -max 4000 [get_ports ref_rst_n]
set_input_delay {*}$ref_outside -min 0 [get_ports ref_rst_n]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
