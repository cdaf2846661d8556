# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# slow corner, LVT first for the time unit
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# the layout's barred cells, and scan flops, which come in by the swap after the floorplan
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]

read_rtl -top astern_cms {*}$rtl_files

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# aim at 85% of the period: the estimate falls up to 90 ps short on the wires of the row sums, the minimum
# and the loop, which cross the block after placement
set_layout_estimate -figures {aim 0.85}
synthesize -stages $out_dir/stages

write_netlist $out_dir/astern_cms.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/checks.rpt
