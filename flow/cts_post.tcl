# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# fences set again, with the clock buffers that the tree put into the channels
set block [ord::get_db_block]
foreach fence $::row_fences {
  lassign $fence name left bottom right top members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      $group addInst $inst
      incr joined
    }
  }
  utl::info FLW 51 "$name: $joined clock buffers joined the fence"
}

# bank clock gates on the register tree
# The eight bank gates of a row hang on a buffer of their own in the row's channel, which is fed from the upper
# tree so that the row's macro clock pins lead the mean flop by about 50 ps at SS and at least 25 ps at FF.
# The macros' 50 ps hold time is then met by skew. The channel's own clock nets come too late.
# The lead is aimed at 52.5 ps at SS after extraction, with every pin at most 57 ps ahead at SS and at least
# 28 ps at FF, 3 ps inside the bounds of the clock check. Between this estimate and extraction, past the
# timing repair, a row's lead has grown by about 0.75 ps at SS and 0.35 ps at FF for each repeater on its way,
# because the router takes the long repeater wires to layers of lower resistance than the estimate's, so the
# aim and both bounds are moved by that much here (runs R008 to R010a).
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc macro_clock_pin {gate} {
  set name [plain_name $gate]
  if {[string match *u_read_gate.u_icg $name]} {
    return [get_pins "[string map {u_read_gate.u_icg u_macro} $name]/rclk"]
  }
  return [get_pins "[string map {u_write_gate.u_icg u_macro} $name]/wclk"]
}

set flop_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $ref] && $ref ne "fakeregfile_128x64"} {
    lappend flop_pins $pin
  }
}
foreach scene {WC BC} {
  set times [lmap pin $flop_pins { rise_arrival $pin $scene }]
  set times [lsearch -all -inline -not $times {}]
  set mean_flop($scene) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
utl::info FLW 52 [format "mean flop arrival %.1f ps at SS, %.1f ps at FF" $mean_flop(WC) $mean_flop(BC)]

# the inputs of the tree's buffers tell the arrival along each clock net; the net of the clock port is left
# alone, since its load slows the whole tree
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
  set pin [get_pins [plain_name $inst]/A]
  set slow [rise_arrival $pin WC]
  set fast [rise_arrival $pin BC]
  if {$slow eq {} || $fast eq {}} { continue }
  lassign [$inst getLocation] x y
  lappend taps [list $net $slow $fast $x $y]
}

# driver ends of the tree's nets
# Where the tree's root net runs from the clock pin to the middle of the band, an outer row is far from every
# load on it but near its driver. With MACRO_CLOCK_DRIVER_TAPS set, each net's driver is a tap point too, at the
# arrival of the net's earliest load.
if {[info exists ::env(MACRO_CLOCK_DRIVER_TAPS)] && $::env(MACRO_CLOCK_DRIVER_TAPS)} {
  set earliest {}
  foreach candidate $taps {
    lassign $candidate net slow fast
    set name [$net getName]
    if {![dict exists $earliest $name] || $slow < [lindex [dict get $earliest $name] 1]} {
      dict set earliest $name [list $net $slow $fast]
    }
  }
  dict for {name entry} $earliest {
    lassign $entry net slow fast
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend taps [list $net $slow $fast $x $y]
      }
    }
  }
}

# mean arrival of a row's macro clock pins at SS and FF, and each pin's
proc measure {gates} {
  set slow_times [lmap gate $gates { rise_arrival [macro_clock_pin $gate] WC }]
  set fast_times [lmap gate $gates { rise_arrival [macro_clock_pin $gate] BC }]
  list [expr {[tcl::mathop::+ {*}$slow_times] / [llength $slow_times]}] \
    [expr {[tcl::mathop::+ {*}$fast_times] / [llength $fast_times]}] $slow_times $fast_times
}

# ranks compared element by element
proc compare_rank {first second} {
  foreach a $first b $second {
    if {$a > $b} { return 1 }
    if {$a < $b} { return -1 }
  }
  return 0
}

# repeaters from a tap to a row buffer, evenly along the way, and their removal
proc build_chain {row buffer tap x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  lassign $tap net slow fast tap_x tap_y
  set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
  set count [expr {max(1, int(ceil($distance / 50.0)))}]
  set ::chain($row) {}
  set source $net
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index - 1) / $count}]
    set repeater [odb::dbInst_create $block $master clkbuf_macro_row${row}_repeater$index]
    $repeater setLocation [expr {int($tap_x + $share * ($x - $tap_x))}] [expr {int($tap_y + $share * ($y - $tap_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $source
    set source [odb::dbNet_create $block clknet_macro_row${row}_repeater$index]
    $source setSigType CLOCK
    [$repeater findITerm Y] connect $source
    lappend ::chain($row) $repeater
  }
  [$buffer findITerm A] connect $source
}

proc remove_chain {row} {
  if {![info exists ::chain($row)]} { return }
  foreach repeater $::chain($row) {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  set ::chain($row) {}
}

set target_lead 52.5
set slow_limit 57.0
set fast_limit 28.0
set repeater_offset 0.75
set fast_repeater_offset 0.35
set buffer_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set site [[lindex [$block getRows] 0] getSite]
set rows {}
foreach fence $::row_fences {
  lassign $fence name left bottom right top
  regexp {row_(\d+)} $name -> row
  lappend rows $row
  set row_group($row) [lindex [[$block findRegion $name] getGroups] 0]
  set gates($row) {}
  foreach gate $::bank_gates {
    if {[string match "g_row\\\[$row\\\]*" [plain_name $gate]]} {
      lappend gates($row) $gate
    }
  }

  # buffer at the middle of the row's gates
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx10_ASAP7_75t_L] clkbuf_macro_row$row]
  set x [expr {([tcl::mathop::+ {*}[lmap gate $gates($row) { lindex [$gate getLocation] 0 }]] / 8)}]
  set y [expr {([tcl::mathop::+ {*}[lmap gate $gates($row) { lindex [$gate getLocation] 1 }]] / 8)}]
  set location($row) [list [expr {$x / [$site getWidth] * [$site getWidth]}] [expr {$y / [$site getHeight] * [$site getHeight]}]]
  $buffer setLocation {*}$location($row)
  $buffer setPlacementStatus PLACED
  $row_group($row) addInst $buffer
  set net [odb::dbNet_create $block clknet_macro_row$row]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach gate $gates($row) {
    [$gate findITerm CLK] connect $net
  }
  set size($row) 2
  set delays($row) 0
  set delay_insts($row) {}

  # taps tried by measurement, the way from each made of repeaters at most 50 um apart, the first at the tap
  # itself. The way to the macros is then made of cells, as it is to the flops, so that it leads at FF by
  # about the same share as at SS, and rows that share a net hardly load it. Of the nets that arrive early
  # enough, each tried at its nearest point, the one kept leads by 2 ps or more beyond its aim at SS, since the
  # trim below can only delay, keeps at least 52% of its lead at FF, and leads by the least.
  lassign $location($row) x y
  set nearest {}
  foreach candidate $taps {
    lassign $candidate net slow fast tap_x tap_y
    if {$slow > $mean_flop(WC) - 52.0 - 60.0} { continue }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 0]} {
      dict set nearest $net [list $distance $candidate]
    }
  }
  set best {}
  set best_rank {}
  foreach entry [lsort -real -index 0 [dict values $nearest]] {
    set candidate [lindex $entry 1]
    remove_chain $row
    build_chain $row $buffer $candidate $x $y
    estimate_parasitics -placement
    lassign [measure $gates($row)] slow_mean fast_mean
    set slow_advance [expr {$mean_flop(WC) - $slow_mean}]
    set fast_advance [expr {$mean_flop(BC) - $fast_mean}]
    # early enough to trim, then keeping 52% of the lead at FF, then least early
    set candidate_aim [expr {$target_lead - $repeater_offset * [llength $::chain($row)]}]
    set early [expr {$slow_advance >= $candidate_aim + 2.0}]
    set share [expr {$slow_advance > 0.0 && $fast_advance >= 0.52 * $slow_advance}]
    set rank [list $early [expr {$early && $share}] [expr {$early ? -$slow_advance : $slow_advance}]]
    if {$best_rank eq {} || [compare_rank $rank $best_rank] > 0} {
      set best_rank $rank
      set best $candidate
    }
  }
  if {$best eq {}} {
    utl::error FLW 53 "no clock net near the bank gates of $name"
  }
  set tap($row) $best
  remove_chain $row
  build_chain $row $buffer $tap($row) $x $y
  set aim($row) [expr {$target_lead - $repeater_offset * [llength $::chain($row)]}]
  set slow_bound($row) [expr {$slow_limit - $repeater_offset * [llength $::chain($row)]}]
  set fast_floor($row) [expr {$fast_limit - $fast_repeater_offset * [llength $::chain($row)]}]
}

# trim: of the pairs of row buffer and last repeater sizes, each row takes the one nearest its aim at SS
# whose earliest pin stays within the SS bound and whose latest pin keeps the FF floor, and a delay buffer
# goes in when the best pair is still beyond the SS bound. A step of the row buffer alone moves the lead by 8 to 9 ps
# at SS. Pairs of equal lead at SS differ at FF, where wire delay weighs more. Two rounds, since rows share
# taps.
set repeater_sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
proc pair_score {row} {
  upvar 1 gates gates mean_flop mean_flop aim aim slow_bound slow_bound fast_floor fast_floor
  estimate_parasitics -placement
  lassign [measure $gates($row)] slow_mean fast_mean slow_times fast_times
  set error [expr {$mean_flop(WC) - $slow_mean - $aim($row)}]
  set slow_excess [expr {$mean_flop(WC) - [tcl::mathfunc::min {*}$slow_times] - $slow_bound($row)}]
  set fast_shortfall [expr {$fast_floor($row) - $mean_flop(BC) + [tcl::mathfunc::max {*}$fast_times]}]
  # bounds first, then the aim
  list [expr {max(0.0, $slow_excess, $fast_shortfall)}] [expr {abs($error)}] $slow_excess
}
# best pair of row buffer and last repeater sizes, as score and sizes
proc best_pair {row buffer last} {
  upvar 1 gates gates mean_flop mean_flop aim aim slow_bound slow_bound fast_floor fast_floor \
    buffer_sizes buffer_sizes repeater_sizes repeater_sizes
  set best {}
  foreach buffer_size $buffer_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $buffer_size]
    foreach repeater_size $repeater_sizes {
      $last swapMaster [[ord::get_db] findMaster $repeater_size]
      set score [pair_score $row]
      if {$best eq {} || [compare_rank [lrange $score 0 1] [lrange [lindex $best 0] 0 1]] < 0} {
        set best [list $score $buffer_size $repeater_size]
      }
    }
  }
  return $best
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  foreach scene {WC BC} {
    set times [lmap pin $flop_pins { rise_arrival $pin $scene }]
    set times [lsearch -all -inline -not $times {}]
    set mean_flop($scene) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach row $rows {
    set buffer [$block findInst clkbuf_macro_row$row]
    set last [lindex $::chain($row) end]
    while {1} {
      lassign [best_pair $row $buffer $last] score buffer_size repeater_size
      $buffer swapMaster [[ord::get_db] findMaster $buffer_size]
      $last swapMaster [[ord::get_db] findMaster $repeater_size]
      if {[lindex $score 2] <= 0.0 || $delays($row) >= 3} { break }
      set delay_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins clkbuf_macro_row$row/A] \
        -location [lmap value $location($row) { expr {$value / 1000.0} }] \
        -buffer_name clkbuf_macro_row${row}_delay$delays($row) -net_name clknet_macro_row${row}_delay$delays($row)]
      set delay_inst [$block findInst [get_full_name $delay_buffer]]
      $row_group($row) addInst $delay_inst
      lappend delay_insts($row) $delay_inst
      incr delays($row)
    }

    # Rows share taps, so a delay buffer of the first round may be one too many in the second, where it leaves the
    # FF floor short. With MACRO_CLOCK_DELAY_RELEASE set, the last one is taken out again when every pair then
    # comes nearer the bounds.
    if {[info exists ::env(MACRO_CLOCK_DELAY_RELEASE)] && $::env(MACRO_CLOCK_DELAY_RELEASE) && $round == 2 \
        && [lindex $score 0] > 0.0 && $delays($row) > 0} {
      set delay_inst [lindex $delay_insts($row) end]
      set delay_output [[$delay_inst findITerm Y] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$delay_inst findITerm A] getNet]
      set released [best_pair $row $buffer $last]
      if {[compare_rank [lrange [lindex $released 0] 0 1] [lrange $score 0 1]] < 0} {
        lassign $released score buffer_size repeater_size
        odb::dbInst_destroy $delay_inst
        odb::dbNet_destroy $delay_output
        set delay_insts($row) [lrange $delay_insts($row) 0 end-1]
        incr delays($row) -1
        utl::info FLW 58 [format "row %d: one delay buffer taken out, %.1f ps short of the bounds" $row [lindex $score 0]]
      } else {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $delay_output
      }
      $buffer swapMaster [[ord::get_db] findMaster $buffer_size]
      $last swapMaster [[ord::get_db] findMaster $repeater_size]
    }

    # A delay buffer moves the lead by about 15 ps at SS but only 7 at FF, so a row whose delay buffers leave the
    # FF floor short gets finer steps: its delay buffers are tried in other sizes, each with every pair.
    if {[lindex $score 0] > 0.0 && $delays($row) > 0} {
      set best [list $score $buffer_size $repeater_size BUFx4_ASAP7_75t_L]
      foreach delay_size $delay_sizes {
        foreach inst $delay_insts($row) { $inst swapMaster [[ord::get_db] findMaster $delay_size] }
        foreach buffer_size $buffer_sizes {
          $buffer swapMaster [[ord::get_db] findMaster $buffer_size]
          foreach repeater_size $repeater_sizes {
            $last swapMaster [[ord::get_db] findMaster $repeater_size]
            set score [pair_score $row]
            if {[compare_rank [lrange $score 0 1] [lrange [lindex $best 0] 0 1]] < 0} {
              set best [list $score $buffer_size $repeater_size $delay_size]
            }
          }
        }
      }
      lassign $best score buffer_size repeater_size delay_size
      foreach inst $delay_insts($row) { $inst swapMaster [[ord::get_db] findMaster $delay_size] }
      $buffer swapMaster [[ord::get_db] findMaster $buffer_size]
      $last swapMaster [[ord::get_db] findMaster $repeater_size]
      utl::info FLW 57 [format "row %d: delay buffers %s, %.1f ps short of the bounds" $row $delay_size [lindex $score 0]]
    }
    set size($row) [lsearch $buffer_sizes $buffer_size]
  }
}
estimate_parasitics -placement

foreach scene {WC BC} {
  set times [lmap pin $flop_pins { rise_arrival $pin $scene }]
  set times [lsearch -all -inline -not $times {}]
  set mean_flop($scene) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach row $rows {
  lassign [measure $gates($row)] slow_mean fast_mean slow_times fast_times
  utl::info FLW 54 [format "row %d: macro clock pins %.1f to %.1f ps ahead at SS (aim %.1f), %.1f to %.1f ps at FF, %s and %s from %s, %d repeaters and %d delay buffers" $row \
    [expr {$mean_flop(WC) - [tcl::mathfunc::max {*}$slow_times]}] [expr {$mean_flop(WC) - [tcl::mathfunc::min {*}$slow_times]}] $aim($row) \
    [expr {$mean_flop(BC) - [tcl::mathfunc::max {*}$fast_times]}] [expr {$mean_flop(BC) - [tcl::mathfunc::min {*}$fast_times]}] \
    [lindex $buffer_sizes $size($row)] [[[lindex $::chain($row) end] getMaster] getName] [[lindex $tap($row) 0] getName] \
    [llength $::chain($row)] $delays($row)]
}
global_connect

source $::env(PROJECT_ROOT)/flow/scan_order.tcl

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# lead of the macro clock pins after the repair
foreach scene {WC BC} {
  set times [lmap pin $flop_pins { rise_arrival $pin $scene }]
  set times [lsearch -all -inline -not $times {}]
  set mean_flop($scene) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leads [lmap gate $::bank_gates { expr {$mean_flop($scene) - [rise_arrival [macro_clock_pin $gate] $scene]} }]
  utl::info FLW 55 [format "after repair at %s: mean flop arrival %.1f ps, macro clock pins %.1f to %.1f ps ahead" \
    [dict get {WC SS BC FF} $scene] $mean_flop($scene) [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
