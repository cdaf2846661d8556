# helpers of the ECO stages

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc is_tie {inst} {
  string match TIE* [[$inst getMaster] getName]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# timing: the base nets keep their extracted parasitics, the new and changed nets are estimated
proc report_timing_state {label} {
  estimate_parasitics -placement
  read_spef -corner WC $::env(BASE_PARASITICS)
  read_spef -corner BC $::env(BASE_PARASITICS)
  foreach scene {WC BC} {
    utl::info FLW 89 [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
      [dict get {WC SS BC FF} $scene] [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# both corners' libraries, for repair and timing in one session
proc read_corner_libraries {} {
  define_corners WC BC
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner WC $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner BC $lib
  }
}

# the netlist without fill, taps and decaps
proc write_logical_netlist {path} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $path
}

# the routed database with both corners and the functional constraints, clocks propagated
proc read_routed_database {path} {
  read_corner_libraries
  read_db $path
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}
