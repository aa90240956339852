# Colours only show in the GUI, so this runs under -gui on Qt's offscreen platform and exits
# itself after saving the picture.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Data macros green, tag macros yellow; the data macros in order from west to east.
set data {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      lappend data [list [[$inst getBBox] xMin] $inst]
      gui::highlight_inst [$inst getName] 0
    }
    fakeram7_64x28 {
      gui::highlight_inst [$inst getName] 1
    }
  }
}
set data [lmap entry [lsort -integer -index 0 $data] {lindex $entry 1}]

# CELL AREAS
# Each bank strip lies between the two data macros of its bank. Cells in a strip are red, west
# of the macro row cyan, east of it magenta; cells under the row keep the plain grey.
set row_west [[[lindex $data 0] getBBox] xMin]
set row_east [[[lindex $data end] getBBox] xMax]
set row_south [tcl::mathfunc::min {*}[lmap inst $data {[$inst getBBox] yMin}]]
set strips {}
foreach {left right} $data {
  lappend strips [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER|TAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $row_west} {
    gui::highlight_inst [$inst getName] 2
  } elseif {$x > $row_east} {
    gui::highlight_inst [$inst getName] 3
  } elseif {$y > $row_south} {
    foreach strip $strips {
      if {$x > [lindex $strip 0] && $x < [lindex $strip 1]} {
        gui::highlight_inst [$inst getName] 4
      }
    }
  }
}

set index 0
foreach strip $strips {
  gui::add_label [expr {([lindex $strip 0] + [lindex $strip 1]) / 2.0 / $dbu}] [expr {$row_south / double($dbu) + 2}] \
    "bank $index"
  incr index
}

# PICTURE
# Without wires, supply or fill, at 0.2 um a pixel.
set die [$block getDieArea]
save_image -area [list -1 -1 [expr {[$die xMax] / double($dbu) + 1}] [expr {[$die yMax] / double($dbu) + 1}]] \
  -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_PNG)
exit
