# each row's engine is fenced into its tile's channel, which keeps all other logic out of it;
# each row's hash is bound to a band above its tile, where other logic may join it
set hash_band 24.0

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

# the gaps between tiles carry straps and no rows, so placement is kept out of them
set tile_edges {}
foreach row [lsort -integer $rows] {
  lappend tile_edges [tcl::mathfunc::min {*}[lmap box $boxes($row,west) { lindex $box 0 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes($row,east) { lindex $box 2 }]]
}
foreach {left right} [lrange $tile_edges 1 end-1] {
  odb::dbBlockage_create $block $left $bottom $right $top
}

# standard cells join their row's groups by instance name
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set key [row_of [$inst getName]]
  if {$key eq {}} { continue }
  [dict get $groups {*}$key] addInst $inst
  incr members
}
utl::info FLW 20 "$members cells bound to [expr {2 * [llength $rows]}] row and hash regions"
