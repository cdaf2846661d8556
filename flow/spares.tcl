# spare cells for functional ECOs, inputs tied low; spare flops hang on core_clk so that they are leaves of the
# tree, and only the logic spares are dont_touch, since a dont_touch flop stops the tree builder
set spare_set {
  SDFHx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 3
  AO22x1_ASAP7_75t_L 2
}
set tie_master TIELOx1_ASAP7_75t_L

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm core_clk] getNet]

proc centre {block pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isCore]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 30 "no placed cell matches $pattern"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# places: every tile channel, the decoder, the sweeper and status register
set places {}
foreach region [$block getRegions] {
  if {[regexp {^row_(\d+)$} [$region getName] -> row]} {
    set box [lindex [$region getBoundaries] 0]
    dict set places "row$row" [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$region getGroups]]
  }
}
dict set places decoder [concat [centre $block "u_ingress.*"] {{}}]
dict set places sweeper [concat [centre $block "u_sweep.*"] {{}}]

# the first free spot at or after left in a row, past the taps and other fixed cells already on it
proc clear_of_taps {block row left width} {
  global fixed_spans
  if {![info exists fixed_spans]} {
    set fixed_spans {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || !([$inst isFixed] || [$inst getPlacementStatus] eq "FIRM")} { continue }
      set box [$inst getBBox]
      dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set bottom [[$row getBBox] yMin]
  if {![dict exists $fixed_spans $bottom]} {
    return $left
  }
  foreach span [lsort -integer -index 0 [dict get $fixed_spans $bottom]] {
    lassign $span span_left span_right
    if {$span_left < $left + $width && $left < $span_right} {
      set left $span_right
    }
  }
  return $left
}

# the spares of one place go side by side on legal sites, a few um per row, rows upward from the spot
proc place_in_rows {block cells x y} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set index [lsearch -integer -sorted -index 0 -bisect $rows $y]
  set index [expr {max($index, 0)}]
  set span [expr {6 * [$block getDbUnitsPerMicron]}]
  set left {}
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$left eq {} || $left + $width > min($start + $span, [[$row getBBox] xMax])} {
      if {$index >= [llength $rows]} {
        utl::error FLW 32 "no row left for the spares at ($x, $y) in database units"
      }
      set row [lindex $rows $index 1]
      incr index
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set start [expr {$origin + max(0, ($x - $span / 2 - $origin) / $site) * $site}]
      set left $start
    }
    set left [clear_of_taps $block $row $left $width]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set left [expr {$left + $width}]
  }
}

set created 0
dict for {place spot} $places {
  lassign $spot x y group
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${place}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${place}_low"]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  dict for {master count} $spare_set {
    for {set i 0} {$i < $count} {incr i} {
      set kind [string tolower [lindex [split $master _] 0]]
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${place}_${kind}_$i"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[string match SDF* $master] && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
      if {![string match SDF* $master]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
      incr created
    }
  }
  place_in_rows $block $cells $x $y
  foreach group $group {
    foreach inst $cells { $group addInst $inst }
  }
}
global_connect
utl::info FLW 31 "$created spare cells at [dict size $places] places"
