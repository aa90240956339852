# Picture of the top's layout: the DEF named by IMAGE_DEF into the PNG named by IMAGE_PNG, with
# the lane's abstract named by IMAGE_LEF.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(IMAGE_LEF)
read_def $::env(IMAGE_DEF)

# Supply straps and rails would hide the cells.
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
