# plain flops become scan flops of the same drive; SI takes the flop's own output until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 2 "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 3 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 4 "$swapped flops swapped for scan flops"

# the swap drops the crossing exceptions that name the old flops, so the constraints are read again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
