# times in ps, capacitance in fF

# core_clk
create_clock -name core_clk -period 888 [get_ports core_clk]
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
# The budgets count from the mean clock arrival at the registers (Astern-CMS design specification, Budgets),
# midway between early and late, which is written out here as measured on the routed base layout with the
# drivers above: core_clk 273.2 ps at SS, 203.6 ps at TT and 165.6 ps at FF, ref_clk 34.5, 24.3 and 18.5 ps.
# An input delay is its budget plus the arrival, and an output delay its budget minus it. Setup delays take
# the SS arrival and hold delays the FF arrival, the corners at which each is signed off, so at SS a hold
# check at a core_clk port is 107.6 ps tighter on inputs, and as much looser on outputs, than the block's own
# constraints make it. Those count from the derated arrival of one register near the mean, which leaves port
# slacks up to 19 ps smaller at SS and FF.

# ingress, 400 ps
set_input_delay -clock core_clk -max 673.2 [get_ports {ing_valid ing_key[*] ing_handle[*] ing_type[*] ing_mirror}]
set_input_delay -clock core_clk -min 165.6 [get_ports {ing_valid ing_key[*] ing_handle[*] ing_type[*] ing_mirror}]

# egress, 355 ps
set_output_delay -clock core_clk -max 81.8 [get_ports {ing_ready egr_valid egr_handle[*] egr_estimate[*] egr_heavy egr_rdata[*]}]
set_output_delay -clock core_clk -min -165.6 [get_ports {ing_ready egr_valid egr_handle[*] egr_estimate[*] egr_heavy egr_rdata[*]}]

# scan ports, chains 0 to 6 on core_clk
set_input_delay -clock core_clk -max 673.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock core_clk -min 165.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock core_clk -max 81.8 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock core_clk -min -165.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# scan ports, chain 7 on ref_clk
set_input_delay -clock ref_clk -max 434.5 [get_ports {scan_in[7]}]
set_input_delay -clock ref_clk -min 18.5 [get_ports {scan_in[7]}]
set_output_delay -clock ref_clk -max 320.5 [get_ports {scan_out[7]}]
set_output_delay -clock ref_clk -min -18.5 [get_ports {scan_out[7]}]

# tick crossing
# The toggle is sampled by a three-stage synchronizer in the core domain, so only its delay is bounded, to one core period.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_tick.toggle_q*] -to [get_cells u_epoch.u_tick_sync.*]
# The crossing is asynchronous, so it has no hold check.
set_false_path -hold -from [get_cells u_tick.toggle_q*] -to [get_cells u_epoch.u_tick_sync.*]

# reset inputs
# Both resets are asserted asynchronously and released through a synchronizer, so only their delay is bounded, to one core period.
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
# An asynchronous reset input has no hold check.
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
