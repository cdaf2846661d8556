# times in ps, capacitance in fF

# core_clk
# The 1.25 GHz speed grade sets CORE_CLK_PERIOD to 800, and the tick and reset bounds follow the period.
if {[info exists ::env(CORE_CLK_PERIOD)]} {
  set core_period $::env(CORE_CLK_PERIOD)
} else {
  set core_period 888
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ref_clk
create_clock -name ref_clk -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 25 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# functional mode
# The layout flow sets FLOW_SCAN_EN_FREE so that scan_en stays free and shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # scan_mode bypasses the reset synchronizers and is held low in functional operation.
  set_case_analysis 0 [get_ports scan_mode]
  # scan_en is held low in functional operation, so the scan flops capture D.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_mode is set before a test and never changes during one, so no path from it is timed. It stays free
  # here because the flow does not repair the slew of a net held constant.
  set_false_path -from [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]

# ingress
set ingress [get_ports {ing_valid ing_key[*] ing_handle[*] ing_type[*] ing_mirror}]
set_input_delay {*}$core_outside -max 400 $ingress
set_input_delay {*}$core_outside -min 0 $ingress

# egress
set egress [get_ports {ing_ready egr_valid egr_handle[*] egr_estimate[*] egr_heavy egr_rdata[*]}]
set_output_delay {*}$core_outside -max 355 $egress
set_output_delay {*}$core_outside -min 0 $egress

# scan ports, chains 0 to 6 on core_clk and chain 7 on ref_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 355 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ref_outside -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ref_outside -max 355 [get_ports {scan_out[7]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[7]}]
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  # scan_en changes only in test, where both clocks run at the 10 ns shift period, so its setup is timed in shift
  # mode against the test ports' budget and not at the functional periods.
  set_false_path -setup -from [get_ports scan_en]
}

# tick crossing
# The toggle is sampled by the three-stage synchronizer in the core domain, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_tick.toggle_q*] -to [get_cells u_epoch.u_tick_sync.*]
# Hold has no meaning on an asynchronous crossing.
set_false_path -hold -from [get_cells u_tick.toggle_q*] -to [get_cells u_epoch.u_tick_sync.*]

# reset inputs
# Both resets are asserted asynchronously and released through a synchronizer, so their delay is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Hold has no meaning on an asynchronous reset input.
  set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]
} else {
  # The layout flow repairs removal from the reset pins as in shift mode, where scan_mode passes them to the logic.
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$ref_outside -min 0 [get_ports ref_rst_n]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
