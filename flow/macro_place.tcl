# one tile per row along the south edge, rows west to east; a tile is two columns of two
# macros, the west column mirrored so that all pin edges face the channel between them
set channel $::env(TILE_CHANNEL_WIDTH)
set tile_gap $::env(TILE_GAP_WIDTH)
set stack_gap 0.96

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc on_grid {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# macros by row and bank from their instance names
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {![regexp {^g_row\[(\d+)\]\.u_row\.g_bank\[(\d)\]\.u_bank\.u_macro$} [string map {\\ {}} [$inst getName]] -> row bank]} {
    utl::error FLW 10 "macro [$inst getName] is not a row's bank"
  }
  dict set tiles $row $bank $inst
}
set rows [lsort -integer [dict keys $tiles]]

set master [[dict get $tiles [lindex $rows 0] 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set tile_width [expr {2 * $macro_width + $channel}]
set row_width [expr {[llength $rows] * $tile_width + ([llength $rows] - 1) * $tile_gap}]
if {$row_width > $core_right - $core_left} {
  utl::error FLW 11 "tiles need $row_width um, the core is [expr {$core_right - $core_left}] um wide"
}

# banks 0 and 1 in the west column, 2 and 3 in the east, bank 0 and 2 at the bottom
set x [on_grid [expr {($core_left + $core_right - $row_width) / 2}] $core_left $site_width]
foreach row $rows {
  foreach bank {0 1 2 3} {
    set inst [dict get $tiles $row $bank]
    if {$bank < 2} {
      set left $x
      set orientation MY
    } else {
      set left [on_grid [expr {$x + $macro_width + $channel}] $core_left $site_width]
      set orientation R0
    }
    set bottom [expr {$core_bottom + ($bank % 2) * ($macro_height + $stack_gap)}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
  }
  set x [on_grid [expr {$x + $tile_width + $tile_gap}] $core_left $site_width]
}
