# worst setup and hold slack at every port at one corner, from flat timing of the block or from its Liberty view
set corner $::env(VIEWS_CORNER)
set side $::env(COMPARE_SIDE)

define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $corner $lib
}

if {$side eq "flat"} {
  read_db $::env(VIEWS_ODB)
  read_spef -corner $corner $::env(COMPARE_SPEF)
} else {
  # the view as a black box under a wrapper with the same ports
  read_liberty -corner $corner $::env(COMPARE_VIEW)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design astern_cms_wrapper
}
# The exceptions that name the block's own cells match nothing in the wrapper, and are dropped there with a warning.
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {direction port delay} {
  set worst {}
  foreach end [find_timing_paths $direction $port -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return none
  }
  format %.2f $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# one line for each port
set report [open $::env(COMPARE_REPORT) w]
set count 0
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    if {$port in $clock_ports} {
      puts $report "PORT $port $direction setup clock hold clock"
    } else {
      set option [expr {$direction eq "in" ? "-from" : "-to"}]
      set setup [worst_slack $option [get_ports $port] max]
      set hold [worst_slack $option [get_ports $port] min]
      puts $report "PORT $port $direction setup $setup hold $hold"
    }
    incr count
  }
}
puts $report "PORTS $count"
close $report
puts "PORTS $corner $side $count"
