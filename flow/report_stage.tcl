# timing and size of a stage at one corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_thread_count 8

set corner $::env(CORNER)
set report [open $::env(REPORT) w]
puts $report "$corner setup WNS [format %.1f [worst_slack -max]] ps"
puts $report "$corner setup TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "$corner hold WNS [format %.1f [worst_slack -min]] ps"
puts $report "$corner hold TNS [format %.1f [total_negative_slack -min]] ps"

# standard cells without fill, taps and macros
set count 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} { continue }
  if {[$master getType] ne "CORE"} { continue }
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report "$corner cells $count area [format %.1f $area] um2"
close $report

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $::env(REPORT).setup_ends
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end > $::env(REPORT).hold_ends
