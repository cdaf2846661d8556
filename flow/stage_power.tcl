# power of a layout stage at TT on the simulator's activity of the bench workload, one row an instance
foreach input [list $::env(POWER_ODB) $::env(POWER_VCD)] {
  if {![file exists $input]} {
    utl::error FLW 150 "$input does not exist"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# activity
# The dump holds the nets of the block's top level, under the bench's instance of it, and each pin takes the
# signal of its net.
read_vcd -scope $::env(POWER_SCOPE) -nets $::env(POWER_VCD)

# annotated share
# The tool gives a pin on an ungated clock net the clock's own activity whatever the dump holds, so the share
# counts the pins that the dump named, from the annotation report.
with_output_to_variable annotation { report_activity_annotation -report_annotated }
set read_pins {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+vcd\s+(\S+)$} $line -> name]} {
    dict set read_pins [string map {\\ {}} $name] 1
  }
}
set clock_pins [all_registers -clock_pins]
set annotated 0
foreach pin $clock_pins {
  if {[dict exists $read_pins [string map {\\ {}} [get_full_name $pin]]]} { incr annotated }
}
set share [expr {[llength $clock_pins] ? 100.0 * $annotated / [llength $clock_pins] : 0.0}]
puts [format "ANNOTATED %d of %d register clock pins (%.1f%%), %d pins and ports in all" $annotated \
  [llength $clock_pins] $share [dict size $read_pins]]
if {$share < $::env(MIN_CLOCK_PIN_SHARE)} {
  utl::error FLW 151 "the dump annotates [format %.1f $share]% of the register clock pins, under\
    $::env(MIN_CLOCK_PIN_SHARE)%"
}

# instance table
set table [open $::env(POWER_TABLE).part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
file rename -force $::env(POWER_TABLE).part $::env(POWER_TABLE)

# totals by group
report_power -digits 9 -format json > $::env(POWER_GROUPS)
