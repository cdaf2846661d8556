foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# the same buffered netlist and route settings as the placement report
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {M2 M3 M4 M5 M6 M7}
set data [open $::env(CONGESTION_DATA) w]

# outline, macros and regions
puts $data "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $data "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $data "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $data "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $data "region [$region getName] [string tolower [$region getRegionType]]\
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# route and the router's own table of each layer
tee -variable route_text {global_route -allow_congestion -verbose}
set final 0
foreach line [split $route_text \n] {
  if {[string match "*Final congestion report*" $line]} {
    set final 1
  }
  if {$final && [regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%} $line -> name resource demand usage]
      && $name in $layers} {
    puts $data "router $name $resource $demand $usage"
  }
}

# tracks of every gcell and layer
proc write_grid {data kind} {
  global block tech layers
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach name $layers {
    set layer [$tech findLayer $name]
    for {set y 0} {$y < $rows} {incr y} {
      set values {}
      for {set x 0} {$x < $columns} {incr x} {
        if {$kind eq "capacity"} {
          lappend values [expr {int([$grid getCapacity $layer $x $y])}]
        } else {
          lappend values [expr {int([$grid getUsage $layer $x $y])}]
        }
      }
      puts $data "$kind $name $y [join $values]"
    }
  }
}

set grid [$block getGCellGrid]
puts $data "columns [join [$grid getGridX]]"
puts $data "rows [join [$grid getGridY]]"
foreach name $layers {
  puts $data "layer $name [string tolower [[$tech findLayer $name] getDirection]]"
}
write_grid $data capacity
write_grid $data usage

# The grid's usage counts blocked tracks and the adjustment along with wires. A second route that skips every
# net leaves only the blocked share, which the map subtracts from both usage and capacity.
suppress_message GRT 280
global_route -allow_congestion -skip_large_fanout_nets 0
write_grid $data blocked
puts $data "end"
close $data
