# Placement picture

# Read the views and the placed DEF
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# Show cells, macros and pins, not the grid or the track blockages
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M1 false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Instances/Physical/Endcap false} \
  $::env(IMAGE)
puts "save_image: $::env(IMAGE)"
