read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
read_def $::env(PLACED_DEF)

# cells, macros, regions and pins, with the signal layers of a routed layout
set routed [expr {[info exists ::env(SHOW_ROUTES)] && $::env(SHOW_ROUTES)}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set shown [expr {$routed && $layer in {M2 M3 M4 M5 M6 M7}}]
  lappend options -display_option [list Layers/$layer [expr {$shown ? "true" : "false"}]]
}

# a window of the layout, for a picture of a change
set resolution 0.2
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA) -display_option {Nets/Power false} -display_option {Nets/Ground false}
  set resolution 0.03
}
save_image -resolution $resolution {*}$options -display_option {Misc/Regions true} $::env(IMAGE)
