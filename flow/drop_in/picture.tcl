set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ENGINE_LEF)
read_def $::env(PICTURE_DEF)

# M9 is left out, because its straps would hide the channel and the pins.
save_image -width 800 \
  -display_option {Nets/Signal true} \
  -display_option {Layers/M9 false} \
  -display_option [list "Misc/Detailed view" false] \
  $::env(PICTURE_PNG)
