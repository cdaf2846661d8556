# hand-off views of a routed layout: the abstract and parasitics, or the timing view of one corner
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

if {$corner eq "layout"} {
  read_db $::env(VIEWS_ODB)

  # abstract
  # Every layer that the block uses is blocked over the whole die, M8 and M9 too, since they carry its grid.
  write_abstract_lef -bloat_occupied_layers $views_dir/astern_cms.lef

  # parasitics
  # the platform gives M8 and M9 no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  # The flow's rules file holds a single model, so one extraction serves every corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach spef_corner $::env(VIEWS_CORNERS) {
    write_spef $views_dir/astern_cms_$spef_corner.spef
  }
} else {
  # One corner is loaded in each session, so that no view can take the delays of another corner.
  define_corners $corner
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(VIEWS_ODB)
  read_sdc $::env(VIEWS_SDC)
  read_spef -corner $corner $views_dir/astern_cms_$corner.spef
  set_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name astern_cms_$corner $views_dir/astern_cms_$corner.lib
}
