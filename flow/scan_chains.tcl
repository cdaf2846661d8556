# chains 0 to 6 on core_clk in bands from south to north, chain 7 on ref_clk
set core_chains 7
set strip_height 3.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {net} {
  set seen {}
  while {$net ne "NULL" && $net ni $seen} {
    lappend seen $net
    set terms [$net getBTerms]
    if {[llength $terms]} {
      return [[lindex $terms 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} {
      return {}
    }
    set net "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return {}
}

# scan flops by clock; spares and the tick synchronizer's first stage stay off the chains
set flops(core_clk) {}
set flops(ref_clk) {}
set left_out {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name] || [string match {u_epoch.u_tick_sync.stage_q\[0\]*} $name]} {
    lappend left_out $inst
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk ref_clk}} {
    utl::error FLW 40 "scan flop $name has no clock from core_clk or ref_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $x $y $inst]
}

# The first stage of a synchronizer samples its D in both modes, so that its only input is the foreign signal.
foreach inst $left_out {
  set si [$inst findITerm SI]
  $si disconnect
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL"} {
    $si connect $d_net
  }
}

proc serpentine {flops strips} {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -index 0 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 0 $part]
    }
  }
  return [lmap flop $order { lindex $flop 2 }]
}

# core bands of equal count
# Each band is cut into an even number of strips that the chain runs east and west in turn, so that the chain
# starts and ends near the scan pins on the west edge.
set core [lsort -integer -index 1 $flops(core_clk)]
set count [llength $core]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lrange $core [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  set height [expr {double([lindex $band end 1] - [lindex $band 0 1]) / $dbu}]
  set strips [expr {max(2, 2 * round($height / $strip_height / 2))}]
  lappend chains [serpentine $band $strips]
}
lappend chains [serpentine $flops(ref_clk) 2]

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 41 "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# a buffer between each scan port and its chain, placed at the port
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc buffer_at {block master term name} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$term getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan outputs are tied low until stitched
set index 0
set lengths {}
foreach chain $chains {
  if {![llength $chain]} {
    utl::error FLW 42 "chain $index has no flops"
  }
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set buffer [buffer_at $block $port_buffer $in_term "scan_in_buffer_$index"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect [port_net $block "scan_in\[$index\]"]
  [$buffer findITerm Y] connect $previous
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [port_net $block "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } else {
      utl::error FLW 43 "scan_out\[$index\] is driven by [$driver getName]"
    }
  }
  set buffer [buffer_at $block $port_buffer [$block findBTerm "scan_out\[$index\]"] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  lappend lengths [llength $chain]
  incr index
}
utl::info FLW 44 "scan chains of [join $lengths {, }] flops, [llength $left_out] scan flops left out"
