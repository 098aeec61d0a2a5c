set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(RRB_DEF)

# signal and clock wiring over the macros, without the supply grid
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(RRB_PNG)
