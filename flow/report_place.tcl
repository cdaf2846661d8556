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

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $place_dir/timing_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $place_dir/timing_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $place_dir/timing_hold.rpt

set summary [open $place_dir/timing_summary.rpt w]
puts $summary "setup WNS [format %.1f [worst_slack -max]] ps"
puts $summary "setup TNS [format %.1f [total_negative_slack -max]] ps"
puts $summary "hold WNS [format %.1f [worst_slack -min]] ps"

# worst paths with the cells between their ends, and how much of the delay is wire
puts $summary "worst setup paths: slack, start -> end, cell delay + wire delay, cells"
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 19] {
  set cells {}
  set cell_delay 0.0
  set wire_delay 0.0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {$previous ne {}} {
      if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
        lappend cells [regsub {_ASAP7_75t_\w+$} [get_property [get_cells -of_objects $pin] ref_name] {}]
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  puts $summary [format "  %7.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $summary [format "           %.0f + %.0f ps, %d cells: %s" $cell_delay $wire_delay [llength $cells] [join $cells " "]]
}

# congestion by a global route on the placed cells, with the flow's layer settings
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
tee -variable route_text [list global_route -allow_congestion -verbose -congestion_report_file $place_dir/congestion.rpt]
foreach line [split $route_text \n] {
  if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> resource demand usage overflow]} {
    puts $summary "global route: $usage% of the tracks used, overflow $overflow tracks"
  }
  if {[regexp {GRT-9011\] (.*)} $line -> text]} {
    puts $summary "global route: $text"
  }
}
close $summary
