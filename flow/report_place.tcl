# timing of the placed design in functional mode at the slow corner, and its views for the checks
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count 8

set place_dir $::env(PLACE_DIR)
write_def $place_dir/astern_cms.def
write_verilog $place_dir/astern_cms.v

# wires estimated from placement; high-fanout nets are buffered in this session only, as the resize step will
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $place_dir/timing_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $place_dir/timing_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $place_dir/timing_hold.rpt

set summary [open $place_dir/timing_summary.rpt w]
puts $summary "setup WNS [format %.1f [worst_slack -max]] ps"
puts $summary "setup TNS [format %.1f [total_negative_slack -max]] ps"
puts $summary "hold WNS [format %.1f [worst_slack -min]] ps"
puts $summary "worst setup paths:"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [format "  %8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
