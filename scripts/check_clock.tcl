# core_clk register tree and macro clock pins at one corner
# The bounds come from the environment, and an empty bound is not checked.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}
set_propagated_clock [all_clocks]
set corner $::env(CORNER)

# rising-edge arrival at a pin, midway between early and late
proc arrival {pin} {
  global corner
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    puts "FAIL: $corner: no rising core_clk arrival at [get_full_name $pin]"
    return {}
  }
  expr {($early + $late) / 2}
}

set flops {}
set macro_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} { continue }
  if {$cell eq "fakeregfile_128x64"} {
    lappend macro_pins $pin
  } else {
    lappend flops $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "is_clock"] {
  if {$pin ni $macro_pins} { lappend macro_pins $pin }
}

set failures 0
proc fail {text} {
  global failures corner
  puts "FAIL: $corner: $text"
  incr failures
}

# register tree
set times {}
set worst_slew 0.0
set worst_pin {}
foreach pin $flops {
  set time [arrival $pin]
  if {$time eq {}} { incr failures; continue }
  lappend times $time
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {[llength $times] < 1000} {
  fail "only [llength $times] flop clock pins found"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set skew [expr {$latest - $earliest}]
puts [format "CLOCK %s flops %d insertion mean %.1f min %.1f max %.1f skew %.1f slew %.1f ps at %s" \
  $corner [llength $times] $mean $earliest $latest $skew $worst_slew $worst_pin]
set slow_pins 0
foreach pin $flops {
  if {$::env(MAX_SLEW) ne {} && [get_property $pin slew_max] > $::env(MAX_SLEW)} { incr slow_pins }
}
puts "CLOCK $corner flop clock pins over the slew limit: $slow_pins"

# macro clock pins
set macro_count [llength [get_cells -filter "ref_name == fakeregfile_128x64"]]
if {$macro_count == 0 || [llength $macro_pins] != 2 * $macro_count} {
  fail "[llength $macro_pins] macro clock pins found for $macro_count macros, two a macro expected"
}
set advances {}
set macro_slew 0.0
foreach pin $macro_pins {
  set time [arrival $pin]
  if {$time eq {}} { incr failures; continue }
  set advance [expr {$mean - $time}]
  lappend advances $advance
  set macro_slew [expr {max($macro_slew, [get_property $pin slew_max])}]
  puts [format "MACRO %s %s arrival %.1f advance %.1f ps" $corner [get_full_name $pin] $time $advance]
  if {$::env(ADVANCE_MIN) ne {} && $advance < $::env(ADVANCE_MIN)} {
    fail [format "%s is %.1f ps ahead of the mean flop, under %s" [get_full_name $pin] $advance $::env(ADVANCE_MIN)]
  }
  if {$::env(ADVANCE_MAX) ne {} && $advance > $::env(ADVANCE_MAX)} {
    fail [format "%s is %.1f ps ahead of the mean flop, over %s" [get_full_name $pin] $advance $::env(ADVANCE_MAX)]
  }
}
if {[llength $advances]} {
  puts [format "CLOCK %s macro pins %d advance min %.1f max %.1f slew %.1f ps" $corner [llength $advances] \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] $macro_slew]
}

if {$::env(MAX_SKEW) ne {} && $skew > $::env(MAX_SKEW)} {
  fail [format "flop skew %.1f ps over %s" $skew $::env(MAX_SKEW)]
}
if {$::env(MAX_SLEW) ne {} && max($worst_slew, $macro_slew) > $::env(MAX_SLEW)} {
  fail [format "clock pin slew %.1f ps over %s" [expr {max($worst_slew, $macro_slew)}] $::env(MAX_SLEW)]
}
if {$failures} {
  puts "CHECK FAIL $corner"
} else {
  puts "CHECK PASS $corner"
}
