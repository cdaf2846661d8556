# the VDD straps and vias over the first macro are removed, which cuts its supply pins off the grid
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
set outline [$macro getBBox]

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape xMin] >= [$outline xMin] && [$shape xMax] <= [$outline xMax] &&
        [$shape yMin] >= [$outline yMin] && [$shape yMax] <= [$outline yMax]} {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
utl::info FLW 40 "$removed VDD shapes removed over [$macro getName]"
write_db $::env(FAULT_ODB)
