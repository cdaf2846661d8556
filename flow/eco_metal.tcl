# metal-only change on the routed base database: spare cells are rewired, no cell is added, removed, resized or
# moved, and the changed nets are routed in a session where every other net is held as fixed shapes
set metal_dir $::env(METAL_DIR)

source [file join [file dirname [file normalize [info script]]] scan_trace.tcl]
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

read_routed_database $::env(METAL_START_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# base state
foreach inst [$block getInsts] {
  set base_cell([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  set base_pins([$net getName]) [pins_of $net]
}
utl::info FLW 100 "base: [array size base_cell] cells, [array size base_pins] nets"
report_timing_state "base"

# connections only: a pin leaves its net and joins another, which is made when it does not exist
proc rewire {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 101 "patch names cell $inst_name, which the base does not hold"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 102 "cell $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
source $::env(METAL_PATCH)

# a spare flop that the patch took joins the scan chain of its own clock leaf, ahead of the nearest flop on a
# chain there, and takes that flop's scan enable
set chain_of [chain_index]
set lengths [lmap chain [trace_chains] { llength $chain }]
utl::info FLW 103 "scan chains before: [join $lengths {, }] flops"
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set d_driver [driver_of [[$inst findITerm D] getNet]]
  if {$d_driver eq {} || [is_tie [$d_driver getInst]]} { continue }
  set leaf [[$inst findITerm CLK] getNet]
  set here [centre_of $inst]
  set neighbour {}
  foreach iterm [$leaf getITerms] {
    set member [$iterm getInst]
    if {![dict exists $chain_of $member]} { continue }
    set gap [distance $here [centre_of $member]]
    if {$neighbour eq {} || $gap < $best_gap} {
      set neighbour $member
      set best_gap $gap
    }
  }
  if {$neighbour eq {}} {
    utl::error FLW 104 "no flop on a scan chain shares clock leaf [$leaf getName] with [$inst getName]"
  }
  foreach pin {SE SI} {
    [$inst findITerm $pin] disconnect
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set neighbour_si [$neighbour findITerm SI]
  set chain_net [$neighbour_si getNet]
  $neighbour_si disconnect
  $neighbour_si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  utl::info FLW 105 [format "%s on clock leaf %s, ahead of %s on chain %d, %.1f um away" [plain_name $inst] \
    [$leaf getName] [plain_name $neighbour] [dict get $chain_of $neighbour] [expr {$best_gap / double($dbu)}]]
}
set lengths [lmap chain [trace_chains] { llength $chain }]
utl::info FLW 106 "scan chains after: [join $lengths {, }] flops"

# every cell where it was, as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_cell($name)]} {
    utl::warn FLW 107 "cell $name is new"
    incr changed
  } elseif {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]] \
      ne $base_cell($name)} {
    utl::warn FLW 107 "cell $name was moved or resized"
    incr changed
  }
}
if {[llength [$block getInsts]] != [array size base_cell] || $changed} {
  utl::error FLW 108 "the patch changes cells, which a metal-only revision must not"
}

# nets whose pins changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists base_pins($name)] || $base_pins($name) ne [pins_of $net]} {
    lappend touched $net
  }
}
set names [lsort [lmap net $touched { plain_name $net }]]
utl::info FLW 109 "[llength $touched] nets changed: [join $names {, }]"
set list_file [open $metal_dir/changed_nets.txt w]
puts $list_file [join $names "\n"]
close $list_file
report_timing_state "after the patch"
foreach scene {WC BC} {
  report_checks -path_delay min -scene $scene -fields {slew cap input_pins} -digits 1
}

# the patched database without the changed nets' wires
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $metal_dir/patched.def

# every other wire becomes a fixed shape of its net, so that the router can neither move nor cross it
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 110 "$held nets held as fixed shapes"

# the changed nets alone, on the layers that the change may use
set_routing_layers -signal $::env(METAL_MIN_LAYER)-$::env(METAL_MAX_LAYER)
global_route -allow_congestion
detailed_route -output_drc $metal_dir/route_drc.rpt -bottom_routing_layer $::env(METAL_MIN_LAYER) \
  -top_routing_layer $::env(METAL_MAX_LAYER)
write_def $metal_dir/changed_routes.def

set violations 0
if {[file exists $metal_dir/route_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $metal_dir/route_drc.rpt]]]
}
utl::info FLW 111 "router violations on the changed nets: $violations"
if {$violations} {
  utl::error FLW 112 "the changed nets have $violations router violations"
}
