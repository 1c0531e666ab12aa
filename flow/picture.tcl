# Layout picture of a level from its DEF, for the README and run records

set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $def

# Supply nets off: the grid would hide the placement
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
