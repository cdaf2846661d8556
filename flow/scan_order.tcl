# scan chains stitched again by clock leaf
# The chains are first stitched by location, before the tree exists, so that nine in ten shift connections
# joined flops on different leaves. Such a connection has the leaves' skew and the derate on the two branches
# against it, and most of them needed a hold buffer at FF. Here each chain visits the leaves one after the
# other and takes every flop of a leaf in a row, so that only the step from one leaf to the next crosses
# branches. The leaves are visited in strips from south to north, two strips a chain, so that every chain
# still starts and ends near the scan pins on the west edge.
set block [ord::get_db_block]
set core_chains 7

source [file join [file dirname [file normalize [info script]]] scan_trace.tcl]

proc chain_flops {block index} {
  set net [$block findNet "scan_in_buffered_$index"]
  set end_buffer [$block findInst "scan_out_buffer_$index"]
  set end_net [[$end_buffer findITerm A] getNet]
  set flops {}
  # The search behind the last flop would go on through any buffer or inverter of its output, and a chain that
  # ends on the tick toggle would then reach the synchronizer's first stage, whose SI is its D.
  while {$net ne $end_net} {
    set next [next_flop $net]
    if {$next eq {}} { break }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {[llength $flops] > 100000} { break }
  }
  set last [expr {[llength $flops] ? [[[lindex $flops end] findITerm QN] getNet] : {}}]
  if {$last eq {} || ($end_net ne $last && [next_buffer_path $last $end_buffer] == 0)} {
    utl::error FLW 60 "chain $index breaks after [llength $flops] flops"
  }
  return $flops
}

# the scan_out buffer behind a net, directly or through buffers
proc next_buffer_path {net end_buffer} {
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $end_buffer} { return 1 }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc leaf_order {block flops strips} {
  # flops by the clock net at their pin, each leaf at the centre of its flops
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] left bottom
      set x [expr {$x + $left}]
      set y [expr {$y + $bottom}]
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$x / $count}] [expr {$y / $count}] $count]
  }

  # strips of whole leaves with about equal flop counts, run east and west in turn
  set centres [lsort -real -index 2 $centres]
  set total [llength $flops]
  set strip 0
  set done 0
  set strip_leaves($strip) {}
  foreach centre $centres {
    if {$done >= ($strip + 1) * $total / double($strips) && $strip < $strips - 1} {
      incr strip
      set strip_leaves($strip) {}
    }
    lappend strip_leaves($strip) $centre
    incr done [lindex $centre 3]
  }
  # inside a leaf, always the nearest flop not yet taken
  set order {}
  lassign [[lindex $flops 0] getLocation] x y
  set x 0
  for {set index 0} {$index <= $strip} {incr index} {
    set direction [expr {$index % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach centre [lsort -real $direction -index 1 $strip_leaves($index)] {
      set members [lmap inst [dict get $leaves [lindex $centre 0]] { list {*}[$inst getLocation] $inst }]
      while {[llength $members]} {
        set nearest 0
        set distance {}
        for {set member 0} {$member < [llength $members]} {incr member} {
          lassign [lindex $members $member] member_x member_y
          set length [expr {abs($member_x - $x) + abs($member_y - $y)}]
          if {$distance eq {} || $length < $distance} {
            set distance $length
            set nearest $member
          }
        }
        lassign [lindex $members $nearest] x y inst
        lappend order $inst
        set members [lreplace $members $nearest $nearest]
      }
    }
  }
  return $order
}

proc stitch {block index flops} {
  set previous [$block findNet "scan_in_buffered_$index"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set end_input [[$block findInst "scan_out_buffer_$index"] findITerm A]
  $end_input disconnect
  $end_input connect $previous
}

set core_flops {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend core_flops {*}[chain_flops $block $index]
}
set ref_flops [chain_flops $block $core_chains]
set before [llength $core_flops]

set order [leaf_order $block $core_flops [expr {2 * $core_chains}]]
set count [llength $order]
set lengths {}
for {set index 0} {$index < $core_chains} {incr index} {
  set chain [lrange $order [expr {$index * $count / $core_chains}] [expr {($index + 1) * $count / $core_chains - 1}]]
  stitch $block $index $chain
  lappend lengths [llength $chain]
}
stitch $block $core_chains [leaf_order $block $ref_flops 2]
lappend lengths [llength $ref_flops]

# shift connections that stay on one leaf
set same 0
set links 0
for {set index 0} {$index <= $core_chains} {incr index} {
  set previous {}
  foreach inst [chain_flops $block $index] {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne {}} {
      incr links
      if {$leaf eq $previous} { incr same }
    }
    set previous $leaf
  }
}
if {$count != $before} {
  utl::error FLW 61 "$count flops stitched again, $before on the chains before"
}
utl::info FLW 62 "scan chains by clock leaf: [join $lengths {, }] flops, $same of $links shift connections within a leaf"
