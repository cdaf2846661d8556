# hand-off views of a routed layout: the abstract and parasitics, or one corner's integration SDC or timing view
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

if {$step eq "layout"} {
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
  set corner $::env(VIEWS_CORNER)
  define_corners $corner
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(VIEWS_ODB)
  read_spef -corner $corner $views_dir/astern_cms_$corner.spef
}

if {$step eq "sdc"} {
  # integration SDC of this corner
  set file [open $::env(INTEGRATION_SDC)]
  set template [read $file]
  close $file
  # the 1.25 GHz speed grade sets CORE_CLK_PERIOD to 800
  set core_clk_period 888
  if {[info exists ::env(CORE_CLK_PERIOD)]} {
    set core_clk_period $::env(CORE_CLK_PERIOD)
  }
  # Port delays do not move the clock tree, so arrivals of 0 serve for the measurement.
  set measure_sdc $::env(VIEWS_WORK)/measure_$corner.sdc
  set file [open $measure_sdc w]
  puts $file "set core_clk_period $core_clk_period\nset core_clk_early 0\nset core_clk_late 0\nset ref_clk_early 0\nset ref_clk_late 0\n$template"
  close $file
  read_sdc $measure_sdc
  set_propagated_clock [all_clocks]

  # mean early and late rising-edge arrival over the registers
  # Macros and clock gates are no sinks of the register tree, as in the block's own port budgets.
  foreach clock {core_clk ref_clk} {
    set early_times {}
    set late_times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[[[ord::get_db] findMaster $master] isBlock] || [string match ICG* $master]} { continue }
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early_time late_time]} {
        error "no rising $clock arrival at [get_full_name $pin]"
      }
      lappend early_times $early_time
      lappend late_times $late_time
    }
    set count [llength $early_times]
    if {!$count} {
      error "no register on $clock"
    }
    set early_mean($clock) [expr {[tcl::mathop::+ {*}$early_times] / $count}]
    set late_mean($clock) [expr {[tcl::mathop::+ {*}$late_times] / $count}]
    puts [format "ARRIVAL %s %s early %.1f late %.1f mean %.1f ps over %d registers" $corner $clock \
      $early_mean($clock) $late_mean($clock) [expr {($early_mean($clock) + $late_mean($clock)) / 2}] $count]
  }

  set file [open $views_dir/astern_cms_$corner.sdc w]
  puts $file "# written by flow/views.tcl from constraints/astern_cms.integration.sdc and the routed layout at [string toupper $corner]"
  puts $file "set core_clk_period $core_clk_period"
  foreach clock {core_clk ref_clk} {
    puts $file [format "set %s_early %.1f\nset %s_late %.1f" $clock $early_mean($clock) $clock $late_mean($clock)]
  }
  puts $file ""
  puts -nonewline $file $template
  close $file
} elseif {$step eq "liberty"} {
  # Liberty timing view of this corner
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name astern_cms_$corner $views_dir/astern_cms_$corner.lib
}
