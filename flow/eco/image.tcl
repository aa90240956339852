# Colours only show in the GUI, so this runs under -gui on Qt's offscreen platform and exits
# itself after saving the picture.
source [file join [file dirname [info script]] change.tcl]
source [file join [file dirname [file dirname [info script]]] lib kit.tcl]
read_kit $::env(PLATFORM_DIR) {} {L SL R} {fakeram7_256x256 fakeram7_256x32}
read_lef $::env(IMAGE_LEF)
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO CELLS
# New registers green, the gates copied from the patched netlist yellow, and the buffers that
# the ECO's repairs added cyan: every cell that the start database lacks.
set start [open $::env(IMAGE_START)]
set known [dict create]
while {[gets $start line] >= 0} {
  if {[regexp {^\s+- (\S+) } $line -> name]} {
    dict set known $name 1
  }
}
close $start
set counts {0 0 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $known $name] || [string match FILLER* [[$inst getMaster] getName]]} continue
  set group 2
  if {[string match eco_counters_* $name]} {
    set group 1
  }
  foreach pattern $eco_added {
    if {[string match $pattern* $name]} {
      set group 0
    }
  }
  gui::highlight_inst $name $group
  lset counts $group [expr {[lindex $counts $group] + 1}]
}
puts "ECO cells: [lindex $counts 0] registers, [lindex $counts 1] copied gates, [lindex $counts 2] repair cells"

# PICTURE
# The top column's south end, where the register file, the job queue and the L2 stand.
save_image -area {0 0 230 300} -resolution 0.3 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_PNG)
exit
