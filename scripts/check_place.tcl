set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# constraints: every warning while the SDC is read is a finding, such as a name that matches nothing
set sdc_error [catch {tee -variable sdc_text [list read_sdc $::env(SDC)]} sdc_message]
if {$sdc_error} {
  fail "the SDC does not read: $sdc_message"
}
foreach line [split $sdc_text \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "SDC: $line"
  }
}

# endpoints and ports without a constraint
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split $setup_text \n] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# inputs without a delay must be clocks, asynchronous resets or held test inputs
if {$::env(MODE) eq "shift"} {
  set free_inputs {core_clk ref_clk scan_en scan_mode}
} else {
  set free_inputs {core_clk ref_clk core_rst_n ref_rst_n scan_en scan_mode}
}
with_output_to_variable delay_text {
  check_setup -verbose -no_input_delay -no_output_delay
}
foreach line [split $delay_text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name] || $name in $free_inputs} { continue }
  fail "port $name has no delay"
}

# macros: fixed, inside the core, on the site and row grid, apart from each other
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows {}
foreach inst [$block getInsts] {
  if {[regexp {^g_row\\?\[(\d+)\\?\]\.} [$inst getName] -> row] && $row ni $rows} {
    lappend rows $row
  }
}
if {[llength $macros] != 4 * [llength $rows]} {
  fail "[llength $macros] macros, [expr {4 * [llength $rows]}] expected for [llength $rows] rows"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "macro $name is off the site grid"
  }
  if {[$box yMin] % 48 != 0} {
    fail "macro $name puts its M4 pins off the routing tracks"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# spare cells: on a row's sites, held in place and apart from each other
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  fail "no spare cells"
}
foreach inst $spares {
  set box [$inst getBBox]
  set on_row 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] &&
        ([$box xMin] - [lindex [$row getOrigin] 0]) % [[$row getSite] getWidth] == 0 && [$inst getOrient] eq [$row getOrient]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    fail "spare [$inst getName] is not on a row's sites"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "spare [$inst getName] is [$inst getPlacementStatus], not FIRM"
  }
}
for {set i 0} {$i < [llength $spares]} {incr i} {
  set box [[lindex $spares $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $spares]} {incr j} {
    set other [[lindex $spares $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "spares [[lindex $spares $i] getName] and [[lindex $spares $j] getName] overlap"
    }
  }
}

# supplies: every supply pin on a net of its kind, and each supply net in one piece with its macros
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply net $net is not in one piece: $message"
  }
}

if {$failures} {
  puts "CHECK FAIL $::env(MODE): $failures findings"
} else {
  puts "CHECK PASS $::env(MODE)"
}
