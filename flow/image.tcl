read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
read_def $::env(PLACED_DEF)

# cells, macros, regions and pins, with the grid above M6 faint
save_image -resolution 0.2 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Misc/Regions true} \
  $::env(IMAGE)
