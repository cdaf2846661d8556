# functional change on the routed base database, from a patch of odb commands
set eco_dir $::env(ECO_DIR)
set cell_budget $::env(ECO_CELL_BUDGET)
set spare_reach $::env(ECO_SPARE_REACH)

source [file join [file dirname [file normalize [info script]]] scan_trace.tcl]
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

read_routed_database $::env(ECO_START_ODB)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]


proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 1 }
  set driver [driver_of $net]
  expr {$driver ne {} && [is_tie [$driver getInst]]}
}

proc unloaded {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}
}

# a pin leaves its net, and a tie cell or net left with nothing to drive goes too
proc release {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL"} { return }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [llength [$net getBTerms]] == 0 && [is_tie [[lindex $pins 0] getInst]]} {
    odb::dbInst_destroy [[lindex $pins 0] getInst]
    set pins {}
  }
  if {[llength $pins] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# base state
# Fillers are left out, since they are removed here and put back at the end.
set filler_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set filler_masters [[$inst getMaster] getName] 1
    continue
  }
  set base_cell([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  set base_pins([$net getName]) [pins_of $net]
}
utl::info FLW 80 "base: [array size base_cell] cells, [array size base_pins] nets"

report_timing_state "base"

# Repair aims at the flow's margins, or at the base's own slack where that is less, so that it works on the
# changed paths alone.
# With ECO_REPAIR_SCOPE set to changed, the nets that the change leaves as they were are dont_touch, so the repair
# can aim at the full margins on the changed paths alone, and the rounds end once the layout is back at the start's
# own slack.
set setup_target [expr {min($::env(ECO_SETUP_MARGIN), [worst_slack -max])}]
set hold_target [expr {min($::env(HOLD_SLACK_MARGIN), [worst_slack -min])}]
set setup_done $setup_target
set hold_done $hold_target
set changed_only [expr {[info exists ::env(ECO_REPAIR_SCOPE)] && $::env(ECO_REPAIR_SCOPE) eq "changed"}]
if {$changed_only} {
  set setup_target $::env(ECO_SETUP_MARGIN)
  set hold_target $::env(HOLD_SLACK_MARGIN)
}
utl::info FLW 96 [format "repair aims at %.1f ps of setup and %.1f ps of hold slack" $setup_target $hold_target]

remove_fillers
global_route -start_incremental

# hold buffers on the worst setup paths
# A hold buffer ahead of a repeater that a setup path shares with loads that need the hold time delays both. The
# repeater takes the buffer's input, and the buffer moves behind it onto the other loads, so that the setup path
# no longer passes it. The window is counted from the worst setup slack.
set moved_cells {}
if {[info exists ::env(ECO_HOLD_MOVE_WINDOW)] && $::env(ECO_HOLD_MOVE_WINDOW) ne ""} {
  set setup_limit [expr {[worst_slack -max] + $::env(ECO_HOLD_MOVE_WINDOW)}]
  set critical [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_limit] {
    set names [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    foreach name $names next [lrange $names 1 end] {
      if {$next ne ""} { dict lappend critical $name $next }
    }
  }
  set hold_buffers [lsort -unique [lmap name [dict keys $critical] {
    if {![regexp {^(hold[0-9]+)/Y$} $name -> buffer]} { continue }
    set buffer
  }]]
  foreach name $hold_buffers {
    set buffer [$block findInst $name]
    set buffer_in [[$buffer findITerm A] getNet]
    set buffer_out [[$buffer findITerm Y] getNet]
    set repeater_in [lindex [dict get $critical $name/Y] 0]
    lassign [split $repeater_in /] repeater_name
    set repeater [$block findInst $repeater_name]
    if {[llength [$buffer_out getITerms]] != 2 || $repeater eq "NULL"
        || ![regexp {^(BUF|INV)} [[$repeater getMaster] getName]]} {
      utl::error FLW 98 "hold buffer $name on a setup path does not drive a repeater alone"
    }
    set shared [[$repeater findITerm Y] getNet]
    set path_loads {}
    set branch {}
    foreach iterm [$shared getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      if {[get_property [get_pins [string map {[ \\[ ] \\]} $pin]] slack_max] <= $setup_limit} {
        lappend path_loads $pin
      } else {
        lappend branch $iterm
      }
    }
    if {[llength $branch] == 0} {
      utl::error FLW 99 "every load of [$shared getName] lies on a setup path, so hold buffer $name has no branch"
    }
    [$repeater findITerm A] disconnect
    [$buffer findITerm A] disconnect
    [$repeater findITerm A] connect $buffer_in
    [$buffer findITerm A] connect $shared
    set sum_x 0
    set sum_y 0
    foreach iterm $branch {
      $iterm disconnect
      $iterm connect $buffer_out
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set master [$buffer getMaster]
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {$sum_x / [llength $branch] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $branch] - [$master getHeight] / 2}]
    lappend moved_cells $buffer
    utl::info FLW 100 "hold buffer $name moved behind $repeater_name onto [llength $branch] loads of [$shared getName], off the setup path to [join $path_loads {, }]"
  }
  report_timing_state "after the hold buffers moved"
}

# functional patch
source $::env(ECO_PATCH)

set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists base_cell([$inst getName])]} {
    lappend new_cells $inst
  }
}
set kept 0
foreach inst [$block getInsts] {
  if {[info exists base_cell([$inst getName])]} { incr kept }
}
utl::info FLW 81 "patch: [llength $new_cells] cells added, [expr {[array size base_cell] - $kept}] removed"

# clock, supply and wide nets do not pull cells
proc pulling {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}
    && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 64}
}

# first places: each new cell at the mean of the drivers of its inputs and the loads of its outputs,
# new neighbours taken where they stood in the round before
proc estimate_places {cells anchors_var} {
  upvar 1 $anchors_var place
  foreach inst $cells {
    set place($inst) {}
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} { continue }
        set net [$iterm getNet]
        if {![pulling $net]} { continue }
        set others {}
        if {[$iterm isInputSignal]} {
          set driver [driver_of $net]
          if {$driver ne {}} { lappend others [$driver getInst] }
        } else {
          foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} { lappend others [$load getInst] }
          }
        }
        foreach other $others {
          if {[info exists place($other)]} {
            if {$place($other) eq {}} { continue }
            lassign $place($other) x y
          } elseif {[$other isPlaced]} {
            lassign [centre_of $other] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}
estimate_places $new_cells place

# spare cells
# A spare is a dont_touch cell, or a scan flop, whose inputs are all tied and whose outputs drive nothing. A new
# cell whose function it has, within reach of its first place, is replaced by it: the spare takes the new
# cell's connections, and a flop its name too.
proc function_of {master} {
  if {[regexp {^([A-Z0-9]+?)x[0-9p]+(f|DC)?_ASAP7_75t_(L|R|SL)$} [$master getName] -> function]} {
    return $function
  }
  return [$master getName]
}

set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [is_tie $inst]} { continue }
  set flop [string match SDFH* [$master getName]]
  if {!$flop && ![$inst isDoNotTouch]} { continue }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![tied $iterm]} { set free 0 }
    if {[$iterm isOutputSignal] && ![unloaded $iterm]} { set free 0 }
  }
  if {$free} {
    lappend spares $inst
  }
}

set spares_used 0
set spare_report {}
foreach inst $new_cells {
  if {$place($inst) eq {}} { continue }
  set function [function_of [$inst getMaster]]
  set best {}
  set best_distance [expr {$spare_reach * $dbu}]
  foreach spare $spares {
    if {[function_of [$spare getMaster]] ne $function} { continue }
    if {[string match SDFH* $function] && [[$spare getMaster] getName] ne [[$inst getMaster] getName]} { continue }
    set gap [distance [centre_of $spare] $place($inst)]
    if {$gap <= $best_distance} {
      set best $spare
      set best_distance $gap
    }
  }
  if {$best eq {}} { continue }
  set spares [lsearch -all -inline -not -exact $spares $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      release $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    [$best findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set name [$inst getName]
  lappend spare_report "[plain_name $best] for $name ([format %.1f [expr {$best_distance / double($dbu)}]] um)"
  odb::dbInst_destroy $inst
  if {[dict exists $::eco_flops $name]} {
    set spare_name [$best getName]
    $best rename $name
    set base_cell($name) $base_cell($spare_name)
    unset base_cell($spare_name)
  }
  incr spares_used
}
foreach line $spare_report {
  utl::info FLW 82 "spare $line"
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists base_cell([$inst getName])]} {
    lappend new_cells $inst
  }
}
array unset place
estimate_places $new_cells place

# input ports that the patch joined to logic get a buffer of their own, as in the base
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} { continue }
  if {[info exists base_pins([$net getName])] && $base_pins([$net getName]) eq [pins_of $net]} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} { continue }
  set buffer [odb::dbInst_create $block $buffer_master input_[$net getName]_eco]
  set buffered [odb::dbNet_create $block [$net getName]_eco_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$port getBBox]
  set place($buffer) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend new_cells $buffer
  utl::info FLW 83 "input [$net getName] buffered"
}

# new cells at their first places, within the core, in the fence that holds them
set core [$block getCoreArea]
foreach inst $new_cells {
  if {$place($inst) eq {}} {
    utl::error FLW 84 "no place for [plain_name $inst]: it has no placed neighbour"
  }
  lassign $place($inst) x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} { continue }
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      [lindex [$region getGroups] 0] addInst $inst
    }
  }
}

# legal places for the new cells alone
proc place_new_cells {} {
  global base_cell moved_cells
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists base_cell($name)] && [[$inst getMaster] getName] eq [lindex $base_cell($name) 2]
        && $inst ni $moved_cells} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
place_new_cells

# clock leaves: nets that clock flops, each with the clock port or clock gate at its root
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate:[plain_name $inst]"
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return {} }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $::eco_flops [$inst getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { continue }
  dict lappend leaves $net $inst
}
set leaf_root [dict create]
dict for {net members} $leaves {
  dict set leaf_root $net [clock_root $net]
}

set chain_of [chain_index]
set lengths [lmap chain [trace_chains] { llength $chain }]
utl::info FLW 85 "scan chains before: [join $lengths {, }] flops"

# spread of the chains of one clock port, through its clock gates, with one flop more on a given chain
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} { return {} }
    set inst [$driver getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
  }
  return {}
}
set chain_port [dict create]
set leaf_port [dict create]
dict for {net members} $leaves {
  dict set leaf_port $net [clock_port $net]
  foreach member $members {
    if {[dict exists $chain_of $member]} { dict set chain_port [dict get $chain_of $member] [dict get $leaf_port $net] }
  }
}
proc spread_with {chain port} {
  global chain_port lengths
  set counts {}
  dict for {index index_port} $chain_port {
    if {$index_port ne $port} { continue }
    lappend counts [expr {[lindex $lengths $index] + ($index == $chain)}]
  }
  expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}
}
set spread_bound [expr {[info exists ::env(ECO_SCAN_SPREAD)] ? $::env(ECO_SCAN_SPREAD) : ""}]

# each new flop joins the leaf of the nearest flop on its clock and a scan chain, and goes into the chain ahead
# of a flop of that leaf, the nearest of those on the shortest chain that the leaf holds; it takes scan_en from
# that flop
dict for {name root} $::eco_flops {
  set flop [$block findInst $name]
  set here [centre_of $flop]
  set leaf {}
  set best_gap {}
  dict for {net members} $leaves {
    if {[dict get $leaf_root $net] ne $root} { continue }
    foreach member $members {
      if {![dict exists $chain_of $member]} { continue }
      set gap [distance $here [centre_of $member]]
      if {$best_gap eq {} || $gap < $best_gap} {
        set leaf $net
        set best_gap $gap
      }
    }
  }
  if {$leaf eq {}} {
    utl::error FLW 86 "no clock leaf of $root with a flop on a scan chain for $name"
  }
  set neighbour {}
  foreach member [dict get $leaves $leaf] {
    if {![dict exists $chain_of $member]} { continue }
    set rank [list [lindex $lengths [dict get $chain_of $member]] [distance $here [centre_of $member]]]
    if {$neighbour eq {} || [lindex $rank 0] < [lindex $best_rank 0]
        || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set neighbour $member
      set best_rank $rank
    }
  }
  set best_gap [lindex $best_rank 1]

  # a chain that the nearest leaf would take past the spread bound gives way to the nearest flop of a shorter one
  set port [dict get $leaf_port $leaf]
  if {$spread_bound ne "" && [spread_with [dict get $chain_of $neighbour] $port] > $spread_bound} {
    set nearest_chain [dict get $chain_of $neighbour]
    set neighbour {}
    dict for {net members} $leaves {
      if {[dict get $leaf_root $net] ne $root} { continue }
      foreach member $members {
        if {![dict exists $chain_of $member] || [spread_with [dict get $chain_of $member] $port] > $spread_bound} {
          continue
        }
        set gap [distance $here [centre_of $member]]
        if {$neighbour eq {} || $gap < $best_gap} {
          set neighbour $member
          set leaf $net
          set best_gap $gap
        }
      }
    }
    if {$neighbour eq {}} {
      utl::error FLW 101 "no chain of $port takes $name within the spread of $spread_bound"
    }
    utl::info FLW 102 "$name: chain $nearest_chain of the nearest leaf would take the spread past $spread_bound"
  }
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $leaf
  foreach pin {SE SI} {
    release [$flop findITerm $pin]
  }
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set neighbour_si [$neighbour findITerm SI]
  set chain_net [$neighbour_si getNet]
  $neighbour_si disconnect
  $neighbour_si connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $chain_net
  dict lappend leaves $leaf $flop
  dict set chain_of $flop [dict get $chain_of $neighbour]
  lset lengths [dict get $chain_of $neighbour] [expr {[lindex $lengths [dict get $chain_of $neighbour]] + 1}]
  utl::info FLW 87 [format "%s on clock leaf %s, ahead of %s on chain %d, %.1f um away" $name [$leaf getName] \
    [plain_name $neighbour] [dict get $chain_of $neighbour] [expr {$best_gap / double($dbu)}]]
}

set lengths [lmap chain [trace_chains] { llength $chain }]
utl::info FLW 88 "scan chains after: [join $lengths {, }] flops"

report_timing_state "after the patch"

# repair leaves the clock network and the macros as they are; the spares are dont_touch from the base
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    set_dont_touch [plain_name $inst]
  }
}
set clock_ends [dict keys $leaves]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_ends [[$inst findITerm CLK] getNet]
  }
}
foreach net $clock_ends {
  for {set depth 0} {$depth < 100 && [set driver [driver_of $net]] ne {}} {incr depth} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { break }
    set_dont_touch [plain_name $inst]
    set net [[$inst findITerm A] getNet]
  }
}

set kept_nets {}
if {$changed_only} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [info exists base_pins($name)]
        && $base_pins($name) eq [pins_of $net]} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  utl::info FLW 103 "repair leaves [llength $kept_nets] nets as they were"
}

proc repair {} {
  global setup_target hold_target
  if {[worst_slack -max] < $setup_target} {
    repair_timing -setup -setup_margin $setup_target {*}$::env(ECO_SETUP_REPAIR_OPTIONS)
  }
  if {[worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target {*}$::env(ECO_HOLD_REPAIR_OPTIONS)
  }
  place_new_cells
}

# cells added, resized or moved since the base, against the budget
proc count_cells {} {
  global base_cell cell_budget spares_used
  set added 0
  set resized 0
  set moved 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} { continue }
    if {![info exists base_cell($name)]} {
      incr added
      continue
    }
    incr kept
    lassign $base_cell($name) location orient master
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  set removed [expr {[array size base_cell] - $kept}]
  set changed [expr {$added + $resized + $moved}]
  utl::info FLW 90 "cells: $added added, $removed removed, $resized resized, $moved moved, $spares_used spares used; $changed of $cell_budget"
  if {$changed > $cell_budget} {
    utl::error FLW 91 "$changed cells added, resized or moved, over the budget of $cell_budget"
  }
}

# the wires of every net whose pins changed or moved since the last route go, and the router lays them again
proc route_changes {round} {
  global round_cell round_pins eco_dir
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    set stale [expr {![info exists round_pins($name)] || $round_pins($name) ne [pins_of $net]}]
    foreach iterm [$net getITerms] {
      if {$stale} { break }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[info exists round_cell($inst_name)] && [list [$inst getLocation] [$inst getOrient] \
          [[$inst getMaster] getName]] ne [lrange $round_cell($inst_name) 0 2]} {
        set stale 1
      }
    }
    if {$stale && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 92 "round $round: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

proc take_snapshot {} {
  global round_cell round_pins
  array unset round_cell
  array unset round_pins
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set round_cell([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach net [$block getNets] {
    set round_pins([$net getName]) [pins_of $net]
  }
}

array set round_cell [array get base_cell]
array set round_pins [array get base_pins]
repair
report_timing_state "after the repair"
count_cells
route_changes 1

# rounds on the extracted wires: the estimate misses the new clock pins and wires by several ps, so a round
# repairs what the extraction shows and routes the changes again
define_process_corner -ext_model_index 0 X
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
for {set round 2} {1} {incr round} {
  extract_parasitics -ext_model_file $rules
  write_spef $eco_dir/round.spef
  read_spef -corner WC $eco_dir/round.spef
  read_spef -corner BC $eco_dir/round.spef
  set setup [expr {min([worst_slack -max -scene WC], [worst_slack -max -scene BC])}]
  set hold [expr {min([worst_slack -min -scene WC], [worst_slack -min -scene BC])}]
  utl::info FLW 95 [format "extracted after round %d: setup WNS %.1f ps, hold WNS %.1f ps" [expr {$round - 1}] $setup $hold]
  if {($setup >= $setup_done && $hold >= $hold_done) || $round > 4} { break }
  take_snapshot
  global_route -start_incremental
  repair
  count_cells
  route_changes $round
}

# fill and supplies
filler_placement [dict keys $filler_masters]
global_connect
check_placement
count_cells

set violations 0
if {[file exists $eco_dir/route_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $eco_dir/route_drc.rpt]]]
}
set antennas [check_antennas]
utl::info FLW 93 "router violations: $violations, antenna violations: $antennas"

foreach net $kept_nets {
  $net setDoNotTouch 0
}

# views
write_db $eco_dir/astern_cms.odb
write_def $eco_dir/astern_cms.def
write_logical_netlist $eco_dir/astern_cms.v
extract_parasitics -ext_model_file $rules
write_spef $eco_dir/astern_cms.spef
file delete $eco_dir/round.spef
if {$violations || $antennas} {
  utl::error FLW 94 "the routed change has $violations router and $antennas antenna violations"
}
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : 0}]
if {$setup < 0 || $hold < $hold_floor} {
  utl::error FLW 97 [format "the repair did not converge: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
}
