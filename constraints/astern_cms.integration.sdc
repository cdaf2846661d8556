# times in ps, capacitance in fF
# Each corner's copy in the hand-off views sets core_clk_period (888, or 800 for the 1.25 GHz speed grade),
# core_clk_early, core_clk_late, ref_clk_early and ref_clk_late ahead of this text. The arrivals are the mean early
# and late clock arrival at the registers of the routed layout at that corner, with the drivers and derates below.

# core_clk
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ref_clk
create_clock -name ref_clk -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 25 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# functional mode
# scan_mode bypasses the reset synchronizers and is held low in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low in functional operation, so the scan flops capture D.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# The budgets count from the mean clock arrival at the registers (Astern-CMS design specification, Budgets), so an
# input delay is its budget plus the arrival and an output delay its budget less the arrival. Every delay takes the
# arrival of the corner that is timed, late where it launches data or captures hold and early where it captures
# setup or launches hold data, as the block's own constraints count from a derated register arrival.

# ingress, 400 ps
set ingress [get_ports {ing_valid ing_key[*] ing_handle[*] ing_type[*] ing_mirror}]
set_input_delay -clock core_clk -max [expr {$core_clk_late + 400}] $ingress
set_input_delay -clock core_clk -min $core_clk_early $ingress

# egress, 355 ps
set egress [get_ports {ing_ready egr_valid egr_handle[*] egr_estimate[*] egr_heavy egr_rdata[*]}]
set_output_delay -clock core_clk -max [expr {355 - $core_clk_early}] $egress
set_output_delay -clock core_clk -min [expr {-$core_clk_late}] $egress

# scan ports, chains 0 to 6 on core_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock core_clk -max [expr {$core_clk_late + 400}] $core_scan_in
set_input_delay -clock core_clk -min $core_clk_early $core_scan_in
set_output_delay -clock core_clk -max [expr {355 - $core_clk_early}] $core_scan_out
set_output_delay -clock core_clk -min [expr {-$core_clk_late}] $core_scan_out

# scan ports, chain 7 on ref_clk
set_input_delay -clock ref_clk -max [expr {$ref_clk_late + 400}] [get_ports {scan_in[7]}]
set_input_delay -clock ref_clk -min $ref_clk_early [get_ports {scan_in[7]}]
set_output_delay -clock ref_clk -max [expr {355 - $ref_clk_early}] [get_ports {scan_out[7]}]
set_output_delay -clock ref_clk -min [expr {-$ref_clk_late}] [get_ports {scan_out[7]}]

# reset inputs
# Both resets are asserted asynchronously and released through a synchronizer, and the path from each reset pin is
# bounded to one core period. The bound counts from the late arrival of the reset's own clock rather than with the
# clock latency ignored, because a Liberty view can hold it only as a recovery check at its clock pin, which
# contains the latency.
set_input_delay -clock core_clk -max $core_clk_late [get_ports core_rst_n]
set_input_delay -clock ref_clk -max $ref_clk_late [get_ports ref_rst_n]
# The bound on ref_rst_n ends at ref_clk registers, so that no pin behind a gate that the case analysis blocks
# becomes an endpoint of its own.
set_max_delay $core_clk_period -from [get_ports ref_rst_n] -to [get_clocks ref_clk]
# An asynchronous reset input has no hold check.
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]

# tick crossing
# The toggle is sampled by a three-stage synchronizer in the core domain, so only its delay is bounded, to one core period.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_cells u_tick.toggle_q*] -to [get_cells u_epoch.u_tick_sync.*]
# The crossing is asynchronous, so it has no hold check.
set_false_path -hold -from [get_cells u_tick.toggle_q*] -to [get_cells u_epoch.u_tick_sync.*]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
