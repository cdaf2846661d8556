# each row's engine is fenced into its tile's channel, which keeps all other logic out of it;
# each row's hash is bound to a band above its tile, where other logic may join it
set hash_band $::env(HASH_BAND_DEPTH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [$core yMax]

proc row_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_row\[(\d+)\]\.(u_row|u_hash)\.} $name -> row unit]} {
    return [list $row $unit]
  }
  return {}
}

# tile outline and channel from the placed macros
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lassign [row_of [$inst getName]] row
  set box [$inst getBBox]
  regexp {g_bank\\?\[(\d)} [$inst getName] -> bank
  set side [expr {$bank < 2 ? "west" : "east"}]
  lappend boxes($row,$side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$row ni $rows} { lappend rows $row }
}

foreach row [lsort -integer $rows] {
  set west $boxes($row,west)
  set east $boxes($row,east)
  set left [tcl::mathfunc::min {*}[lmap box $west { lindex $box 0 }]]
  set channel_left [tcl::mathfunc::max {*}[lmap box $west { lindex $box 2 }]]
  set channel_right [tcl::mathfunc::min {*}[lmap box $east { lindex $box 0 }]]
  set right [tcl::mathfunc::max {*}[lmap box $east { lindex $box 2 }]]
  set bottom [tcl::mathfunc::min {*}[lmap box [concat $west $east] { lindex $box 1 }]]
  set top [tcl::mathfunc::max {*}[lmap box [concat $west $east] { lindex $box 3 }]]

  set region [odb::dbRegion_create $block "row_$row"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $channel_left $bottom $channel_right $top
  dict set groups $row u_row [odb::dbGroup_create $region "row_$row"]

  set band_top [expr {min($core_top, $top + int($hash_band * $dbu))}]
  set region [odb::dbRegion_create $block "hash_$row"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $top $right $band_top
  dict set groups $row u_hash [odb::dbGroup_create $region "hash_$row"]
}

# the gaps between tiles carry straps and no rows, and strips of a few um at the ends of the tile row would
# only collect stray cells, so placement is kept out of both. The end strips hold the rows' end caps, which the
# legality check fails under a hard blockage, so the blockages there are soft.
set tile_edges [list [$core xMin]]
foreach row [lsort -integer $rows] {
  lappend tile_edges [tcl::mathfunc::min {*}[lmap box $boxes($row,west) { lindex $box 0 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes($row,east) { lindex $box 2 }]]
}
lappend tile_edges [$core xMax]
set last [expr {[llength $tile_edges] - 2}]
set index 0
foreach {left right} $tile_edges {
  if {$right > $left && $index > 0 && $index < $last} {
    odb::dbBlockage_create $block $left $bottom $right $top
  } elseif {$right > $left && $right - $left < 5 * $dbu} {
    [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
  }
  incr index 2
}

# registers and clock gates join their unit's group by instance name
proc endpoint_owner {inst} {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    return {}
  }
  set key [row_of [$inst getName]]
  if {$key eq {}} {
    return other
  }
  return $key
}

proc merge {labels} {
  set labels [lsort -unique $labels]
  if {[llength $labels] == 1} {
    return [lindex $labels 0]
  }
  if {[llength $labels] == 0} {
    return {}
  }
  return mixed
}

# the synthesized logic keeps no hierarchy in its names, so a gate joins a unit when every register and macro
# that it reads from and writes to belongs to that unit
proc fanout_owner {inst} {
  global fanout_label
  if {[info exists fanout_label($inst)]} {
    return $fanout_label($inst)
  }
  set fanout_label($inst) {}
  set labels {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} { continue }
    if {[llength [$net getBTerms]]} { lappend labels other }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} { continue }
      set load [$sink getInst]
      set key [endpoint_owner $load]
      if {$key eq {}} { set key [fanout_owner $load] }
      if {$key ne {}} { lappend labels $key }
    }
  }
  set fanout_label($inst) [merge $labels]
}

proc fanin_owner {inst} {
  global fanin_label
  if {[info exists fanin_label($inst)]} {
    return $fanin_label($inst)
  }
  set fanin_label($inst) {}
  set labels {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} { continue }
    if {[llength [$net getBTerms]]} { lappend labels other }
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} { continue }
      set driver [$source getInst]
      set key [endpoint_owner $driver]
      if {$key eq {}} { set key [fanin_owner $driver] }
      if {$key ne {}} { lappend labels $key }
    }
  }
  set fanin_label($inst) [merge $labels]
}

foreach row $rows {
  set area([list $row u_row]) 0.0
  set area([list $row u_hash]) 0.0
}
set registers 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} { continue }
  set key [endpoint_owner $inst]
  if {$key eq {}} {
    set key [fanout_owner $inst]
    if {$key ne [fanin_owner $inst] || [llength $key] != 2} { continue }
    incr gates
  } elseif {$key eq "other"} {
    continue
  } else {
    incr registers
  }
  [dict get $groups {*}$key] addInst $inst
  set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight]}]
}
utl::info FLW 20 "$registers registers and $gates gates bound to [expr {2 * [llength $rows]}] row and hash regions"
foreach row [lsort -integer $rows] {
  foreach unit {u_row u_hash} {
    set region [[dict get $groups $row $unit] getRegion]
    set box [lindex [$region getBoundaries] 0]
    set box_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    utl::info FLW 21 [format "%s: %.1f um2 of cells in %.1f um2" [$region getName] \
      [expr {$area([list $row $unit]) / $dbu / $dbu}] [expr {$box_area / $dbu / $dbu}]]
  }
}
