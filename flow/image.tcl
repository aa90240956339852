# Picture of a layout: the DEF named by IMAGE_DEF into the PNG named by IMAGE_PNG.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat [glob $platform/lef/fakeram7_*.lef] [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps and rails would hide the cells. IMAGE_RESOLUTION (um a pixel) makes a smaller one.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
