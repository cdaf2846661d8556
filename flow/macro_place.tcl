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

# A pin edge that both an M3 and an M5 track cross gets vias on the pins themselves, which the router could not
# clear of the macro's M4 supply stripes (over 1,700 spacing faults on such tiles). Such a column is moved by one
# site, which keeps the channel within a site of its width.
set ::pin_depth 0.024
set tech [[ord::get_db] getTech]
foreach layer {M3 M5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set ::tracks($layer) [lmap track [$grid getGridX] { expr {double($track) / $dbu} }]
}

proc crossed {edge_left edge_right} {
  global tracks
  foreach layer {M3 M5} {
    set hit 0
    foreach track $tracks($layer) {
      if {$track >= $edge_left - 1e-6 && $track <= $edge_right + 1e-6} {
        set hit 1
        break
      }
    }
    if {!$hit} { return 0 }
  }
  return 1
}

# An M3 track on the pins with an M5 track in the 24 nm between the pins and the supply stripes also gets an
# M5 via there, whose M4 landing touches the stripe (row 4 bank 2, runs R007 and R008).
set ::stripe_gap 0.048
proc near_stripe {pin_left pin_right gap_left gap_right} {
  global tracks
  set on_pin 0
  foreach track $tracks(M3) {
    if {$track >= $pin_left - 1e-6 && $track <= $pin_right + 1e-6} { set on_pin 1 }
  }
  foreach track $tracks(M5) {
    if {$on_pin && $track > $gap_left + 1e-6 && $track < $gap_right - 1e-6} { return 1 }
  }
  return 0
}

# An M5 track on the outer half of the pins, within 12 nm of the macro's side, gave the four-row layout some 1,500
# M4 spacing faults and shorts against the supply stripes on the two columns that had one (run R024). Columns with
# the track on the inner half, in the gap or just outside the macro routed clean in the base.
proc outer_track {low high} {
  global tracks
  foreach track $tracks(M5) {
    if {$track > $low + 1e-6 && $track <= $high + 1e-6} { return 1 }
  }
  return 0
}

proc blocked {left width orientation} {
  global pin_depth stripe_gap
  set half [expr {$pin_depth / 2}]
  if {$orientation eq "MY"} {
    set right [expr {$left + $width}]
    return [expr {[crossed [expr {$right - $pin_depth}] $right] ||
      [near_stripe [expr {$right - $pin_depth}] $right [expr {$right - $stripe_gap}] [expr {$right - $pin_depth}]] ||
      [outer_track [expr {$right - $half - 1e-6}] [expr {$right - 2e-6}]]}]
  }
  expr {[crossed $left [expr {$left + $pin_depth}]] ||
    [near_stripe $left [expr {$left + $pin_depth}] [expr {$left + $pin_depth}] [expr {$left + $stripe_gap}]] ||
    [outer_track $left [expr {$left + $half}]]}
}

# banks 0 and 1 in the west column, 2 and 3 in the east, bank 0 and 2 at the bottom
set x [on_grid [expr {($core_left + $core_right - $row_width) / 2}] $core_left $site_width]
foreach row $rows {
  set east_left [on_grid [expr {$x + $macro_width + $channel}] $core_left $site_width]
  set west_shift 0
  set east_shift 0
  # whole tiles may also move by two or three sites, which keeps the channel and leaves the gaps within 0.33 um
  foreach pair {{0 0} {-1 0} {0 1} {0 -1} {1 0} {-1 -1} {1 1} {-1 1} {1 -1} {-2 -2} {2 2} {-3 -3} {3 3}} {
    lassign $pair west east
    set west_left [expr {$x + $west * $site_width}]
    set east_at [expr {$east_left + $east * $site_width}]
    if {abs($east_at - $west_left - $macro_width - $channel) > $site_width - 1e-6} { continue }
    if {![blocked $west_left $macro_width MY] && ![blocked $east_at $macro_width R0]} {
      lassign $pair west_shift east_shift
      break
    }
  }
  if {[blocked [expr {$x + $west_shift * $site_width}] $macro_width MY] ||
      [blocked [expr {$east_left + $east_shift * $site_width}] $macro_width R0]} {
    utl::warn FLW 12 "row $row keeps a pin edge that M3 and M5 tracks both cross"
  }
  foreach bank {0 1 2 3} {
    set inst [dict get $tiles $row $bank]
    if {$bank < 2} {
      set left [expr {$x + $west_shift * $site_width}]
      set orientation MY
    } else {
      set left [expr {$east_left + $east_shift * $site_width}]
      set orientation R0
    }
    set bottom [expr {$core_bottom + ($bank % 2) * ($macro_height + $stack_gap)}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
  }
  set x [on_grid [expr {$x + $tile_width + $tile_gap}] $core_left $site_width]
}
