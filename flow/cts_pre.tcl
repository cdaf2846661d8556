# clock wires are estimated on M5, where the tree is routed, in place of the platform's average clock layer
set_wire_rc -clock -layer M5

# input buffers
# The port buffering of the resize step passes over the reset inputs, so an input that still meets logic gets
# a buffer of its own here.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$net getName] in {core_clk ref_clk}} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name input_[$net getName] -net_name [$net getName]_buffered
    utl::info FLW 56 "input [$net getName] buffered"
  }
}

# bank clock gates off the tree
# The gates that clock the macros are joined to the register tree after it is built, at a net early enough for
# the macro clock pins to lead the flops (cts_post.tcl). Each drives one 25 fF macro clock pin with no buffer
# behind it, so it is the strongest gate unless BANK_GATE_CELL names another.
set ::bank_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_bank\.u_(read|write)_gate\.u_icg$} [$inst getName]]} {
    lappend ::bank_gates $inst
  }
}
set macros [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] isBlock }] 1]]
if {[llength $::bank_gates] != 2 * $macros} {
  utl::error FLW 50 "[llength $::bank_gates] bank clock gates found, [expr {2 * $macros}] expected"
}
set gate_cell ICGx8DC_ASAP7_75t_L
if {[info exists ::env(BANK_GATE_CELL)] && $::env(BANK_GATE_CELL) ne ""} {
  set gate_cell $::env(BANK_GATE_CELL)
}
set strong_gate [[ord::get_db] findMaster $gate_cell]
foreach gate $::bank_gates {
  [$gate findITerm CLK] disconnect
  $gate swapMaster $strong_gate
}

# channels open to the tree
# The row channels are fenced for each row's engine, which would push the leaf buffers of the engine's
# registers out of them. The fences are lifted while the tree is built and set again after it.
set ::row_fences {}
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![string match row_* [$region getName]]} { continue }
  set box [lindex [$region getBoundaries] 0]
  set members [[lindex [$region getGroups] 0] getInsts]
  lappend ::row_fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
}
foreach fence $::row_fences {
  set region [$block findRegion [lindex $fence 0]]
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
