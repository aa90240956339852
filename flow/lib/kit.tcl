# KIT VIEWS
# Technology, the cell flavours named and the macros' abstracts. Liberty is read for each
# corner named (SS, TT or FF) at the kit's voltage and temperature for it; with several, each
# becomes a timing corner of its own.
proc read_kit {platform corners flavours macros} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set lib $platform/lib/NLDM
  set vt [dict create L LVT SL SLVT R RVT]
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour $flavours {
      foreach file [lsort [glob $lib/asap7sc7p5t_*_[dict get $vt $flavour]_${corner}_nldm_2*.lib*]] {
        read_liberty {*}$scene $file
      }
    }
    # The macros have a typical view only, which serves every corner.
    foreach macro $macros {
      read_liberty {*}$scene $lib/$macro.lib
    }
  }
}

# ROUTING TRACKS
# The kit's pitches. M2 has seven tracks in each 0.27 um row, set by the cells' pin grid, so
# it is laid out as seven grids of row pitch. The horizontal pin layers M4 and M6 start half
# a pitch from the edge, so that a partition mirrored about its width (MX) keeps its edge pins
# on the tracks of the level above when its height is a whole number of 0.192 um.
proc make_kit_tracks {} {
  foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.024 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.032 0.064
    M7 0.016 0.064 0.016 0.064
  } {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
}
