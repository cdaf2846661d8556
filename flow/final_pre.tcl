# the platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The extraction keeps no parasitics of a layout with shorts, so while detailed routing leaves violations the
# final report falls back to estimates from the global routes, and says so.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report] && [regexp {violation type} [read [open $drc_report]]]} {
  utl::warn FLW 60 "detailed routing left violations in $drc_report; the final report estimates parasitics"
  unset ::env(RCX_RULES)
}
