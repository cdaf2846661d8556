# the spliced layout: database, netlist, parasitics and timing at SS and FF
set metal_dir $::env(METAL_DIR)

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

read_corner_libraries
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $metal_dir/astern_cms.def
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
write_db $metal_dir/astern_cms.odb
write_logical_netlist $metal_dir/astern_cms.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $metal_dir/astern_cms.spef
read_spef -corner WC $metal_dir/astern_cms.spef
read_spef -corner BC $metal_dir/astern_cms.spef

set antennas [check_antennas]
utl::info FLW 113 "antenna violations: $antennas"

foreach scene {WC BC} {
  set corner [dict get {WC SS BC FF} $scene]
  set setup($corner) [worst_slack -max -scene $scene]
  set hold($corner) [worst_slack -min -scene $scene]
  utl::info FLW 114 [format "extracted at %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup($corner) $hold($corner)]
}
foreach pin $::env(METAL_REPORT_PINS) {
  foreach scene {WC BC} {
    report_checks -path_delay min_max -scene $scene -through [get_pins $pin] -fields {slew cap} -digits 1 \
      -format end
  }
}

if {$antennas} {
  utl::error FLW 115 "the changed layout has $antennas antenna violations"
}
if {min($setup(SS), $setup(FF)) < $::env(METAL_SETUP_MARGIN) || min($hold(SS), $hold(FF)) < $::env(METAL_HOLD_MARGIN)} {
  utl::error FLW 116 [format "the change misses its margins: setup WNS %.1f ps, hold WNS %.1f ps" \
    [expr {min($setup(SS), $setup(FF))}] [expr {min($hold(SS), $hold(FF))}]]
}
