# scan chain tracing, shared by the chain order after the tree and the ECO stages

# next scan flop behind a net, through any buffers or inverters that repair put in
proc next_flop {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net in $seen} { continue }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# flops of every chain, in order from its scan input port
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[set next [next_flop $net]] ne {} && [llength $flops] < 100000} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# the chain of every flop on one
proc chain_index {} {
  set chain_of [dict create]
  set index 0
  foreach chain [trace_chains] {
    foreach inst $chain {
      dict set chain_of $inst $index
    }
    incr index
  }
  return $chain_of
}
