# Picture of a layout from its DEF, for the README
# Arguments come from the environment: DEF, PICTURE, and LEFS (the partitions' abstracts).
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps hide the cells at this scale, so they are left out of the picture.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
