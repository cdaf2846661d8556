# worst setup path to each endpoint within a slack bound, extracted, for the table of paths by pipeline stage
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

report_wns
report_tns
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(PATHS_SLACK_MAX) \
  -format json > $::env(PATHS_REPORT)

# paths into and out of the macros, which the macro clock lead trades against each other
set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
puts "macro inputs"
report_checks -path_delay max -to $macro_inputs -format end
puts "macro outputs"
report_checks -path_delay max -through $macro_outputs -format end
