# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
