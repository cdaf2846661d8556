# core_clk tree of a routed layout at one corner, on the parasitics that sign-off extracted from it
foreach input [list $::env(TREE_ODB) $::env(TREE_SPEF)] {
  if {![file exists $input]} {
    utl::error FLW 140 "$input does not exist"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TREE_ODB)
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNER)

# parasitics of another layout leave drivers partly annotated
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 141 "no summary in the parasitic annotation report"
}
if {$partial > 0} {
  utl::error FLW 142 "$partial drivers are partly annotated by $::env(TREE_SPEF)"
}

# rising-edge arrival at a pin, midway between early and late
proc arrival {object} {
  with_output_to_variable text [list report_arrival -digits 3 $object]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 143 "no rising core_clk arrival at [get_full_name $object]"
  }
  expr {($early + $late) / 2}
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# cells of the tree, from the clock port down to the register clock pins
# Buffers and inverters pass the clock on, and clock gates pass it from CLK to GCLK. Every other load is a sink.
set block [ord::get_db_block]
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 144 "no net on the core_clk port"
}
set driver([[$port getNet] getName]) port
set level(port) 0
set queue [list [$port getNet]]
set cells {}
set flops {}
set macro_pins 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set parent $driver([$net getName])
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set pins($inst) {A Y}
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set pins($inst) {CLK GCLK}
    } elseif {[[$inst getMaster] isBlock]} {
      incr macro_pins
      continue
    } else {
      lappend flops [list "[plain_name $inst]/[[$iterm getMTerm] getName]" $parent]
      continue
    }
    lappend cells $inst
    set parent_of($inst) $parent
    set level($inst) [expr {$level($parent) + 1}]
    set next [[$inst findITerm [lindex $pins($inst) 1]] getNet]
    if {$next ne "NULL" && ![info exists driver([$next getName])]} {
      set driver([$next getName]) $inst
      lappend queue $next
    }
  }
}
set buffers [lmap inst $cells { expr {[lindex $pins($inst) 0] eq "A" ? $inst : [continue]} }]
set gates [lmap inst $cells { expr {[lindex $pins($inst) 0] eq "CLK" ? $inst : [continue]} }]
if {[llength $flops] == 0 || [llength $buffers] == 0} {
  utl::error FLW 145 "[llength $flops] flop clock pins and [llength $buffers] clock buffers found from core_clk"
}

# leaf buffers drive flop clock pins, and the upper tree only buffers, gates and macro clock pins
foreach inst $buffers {
  set class($inst) upper
}
foreach entry $flops {
  set parent [lindex $entry 1]
  if {$parent ne "port" && [lindex $pins($parent) 0] eq "A"} {
    set class($parent) leaf
  }
}
set leaves [llength [lmap inst $buffers { expr {$class($inst) eq "leaf" ? $inst : [continue]} }]]

# structure, the same at every corner
proc tally {insts {group {}}} {
  set counts {}
  foreach inst $insts {
    set key [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    if {$group ne {}} {
      upvar 1 $group classes
      set key "$classes($inst) $key"
    }
    dict incr counts $key
  }
  join [lmap key [lsort -dictionary [dict keys $counts]] { format "%s %d" $key [dict get $counts $key] }] ", "
}
set histogram {}
set gate_histogram {}
foreach entry $flops {
  set parent [lindex $entry 1]
  dict incr histogram $level($parent)
  set on_way 0
  for {set cell $parent} {$cell ne "port"} {set cell $parent_of($cell)} {
    if {[lindex $pins($cell) 0] eq "CLK"} { incr on_way }
  }
  dict incr gate_histogram $on_way
}
set depths [lsort -integer [dict keys $histogram]]
set typical [lindex [lsort -integer -decreasing -stride 2 -index 1 $histogram] 0]
puts [format "TREE %s flops %d macro pins %d buffers %d (upper %d, leaf %d) gates %d" $corner [llength $flops] \
  $macro_pins [llength $buffers] [expr {[llength $buffers] - $leaves}] $leaves [llength $gates]]
puts [format "TREE %s cells from the port to a flop: min %d max %d typical %d" $corner [lindex $depths 0] \
  [lindex $depths end] $typical]
puts "TREE $corner flops by cells from the port: [join [lmap depth $depths \
  { format "%d: %d" $depth [dict get $histogram $depth] }] {, }]"
puts "TREE $corner flops by clock gates on the way: [join [lmap count [lsort -integer [dict keys $gate_histogram]] \
  { format "%d: %d" $count [dict get $gate_histogram $count] }] {, }]"
puts "TREE $corner buffers: [tally $buffers class]"
puts "TREE $corner gates: [tally $gates]"

# delay of each cell and of the wire before it, in the order found, so that a parent comes before its loads
set finish(port) 0.0
set cell_sum(port) 0.0
foreach inst $cells {
  set start [arrival [get_pins "[plain_name $inst]/[lindex $pins($inst) 0]"]]
  set finish($inst) [arrival [get_pins "[plain_name $inst]/[lindex $pins($inst) 1]"]]
  set wire($inst) [expr {$start - $finish($parent_of($inst))}]
  set delay($inst) [expr {$finish($inst) - $start}]
  set cell_sum($inst) [expr {$cell_sum($parent_of($inst)) + $delay($inst)}]
}

# insertion delay at the flops, and how much of it is in the cells on the way
set times {}
set cell_times {}
foreach entry $flops {
  lassign $entry name parent
  lappend times [arrival [get_pins $name]]
  lappend cell_times $cell_sum($parent)
}
set cells_mean [mean $cell_times]
puts [format "INSERTION %s flops %d mean %.1f min %.1f max %.1f ps, cells %.1f ps and wires %.1f ps of the mean" \
  $corner [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $cells_mean \
  [expr {[mean $times] - $cells_mean}]]

# each level by the mean delay of its cells and of the wires into them
foreach inst $cells {
  dict lappend members $level($inst) $inst
}
foreach depth [lsort -integer [dict keys $members]] {
  set insts [dict get $members $depth]
  puts [format "LEVEL %s %d cells %d output %.1f ps, wire %.1f cell %.1f ps: %s" $corner $depth [llength $insts] \
    [mean [lmap inst $insts { set finish($inst) }]] [mean [lmap inst $insts { set wire($inst) }]] \
    [mean [lmap inst $insts { set delay($inst) }]] [tally $insts]]
}

# the top two levels one by one, with the wire that each drives
proc routed_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}
}
set net [$port getNet]
set box [$port getBBox]
puts [format "TOP %s 0 core_clk at %.1f %.1f um: %.1f um of wire, fanout %d" $corner [expr {[$box xMin] / 1000.0}] \
  [expr {[$box yMin] / 1000.0}] [routed_length $net] [llength [$net getITerms]]]
foreach inst $cells {
  if {$level($inst) > 2} { continue }
  set net [[$inst findITerm [lindex $pins($inst) 1]] getNet]
  lassign [$inst getLocation] x y
  puts [format "TOP %s %d %s %s at %.1f %.1f um: wire %.1f cell %.1f output %.1f ps, %.1f um of wire, fanout %d" \
    $corner $level($inst) [plain_name $inst] [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $wire($inst) $delay($inst) $finish($inst) [routed_length $net] \
    [expr {[llength [$net getITerms]] - 1}]]
}
