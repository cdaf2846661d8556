proc bus {name msb lsb} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

proc interleave {first second} {
  set merged {}
  set count [expr {max([llength $first], [llength $second])}]
  for {set i 0} {$i < $count} {incr i} {
    if {$i < [llength $first]} { lappend merged [lindex $first $i] }
    if {$i < [llength $second]} { lappend merged [lindex $second $i] }
  }
  return $merged
}

# north edge, west to east, in the spine's bit order
set north {ing_valid egr_valid ing_ready}
set north [concat $north [interleave [bus ing_handle 15 0] [bus egr_handle 15 0]]]
set ingress [concat [bus ing_type 1 0] ing_mirror [bus ing_key 95 0]]
set egress [concat egr_heavy [bus egr_estimate 16 0] [bus egr_rdata 31 0]]
set north [concat $north [interleave $ingress $egress]]

# west edge, south to north, clocks in the middle
set west [concat [bus scan_in 3 0] [bus scan_out 3 0] scan_mode core_rst_n core_clk ref_clk ref_rst_n scan_en \
  [bus scan_in 7 4] [bus scan_out 7 4]]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
set listed [lsort [concat $north $west]]
if {$ports ne $listed} {
  utl::error FLW 1 "pin lists and ports differ: [llength $listed] listed, [llength $ports] ports"
}

# north pins span the middle of the edge, 150 um unless the settings give another span
set span 150.0
if {[info exists ::env(NORTH_PIN_SPAN)]} {
  set span $::env(NORTH_PIN_SPAN)
}
set pitch [expr {$span / ([llength $north] - 1)}]
set x [expr {($die_width - $span) / 2}]
foreach pin $north {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# west pins 2 um apart around mid-height
set pitch 2.0
set y [expr {$die_height / 2 - $pitch * ([lsearch $west core_clk] + 0.5)}]
foreach pin $west {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
