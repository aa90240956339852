set platform $::env(PLATFORM_DIR)
set build $::env(BLOCK_BUILD)
set lane_db $::env(LANE_DB)
set corner $::env(LANE_CORNER)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach file [lsort [glob $root/flow/lib/*.tcl]] {
  source $file
}
set_thread_count $::env(THREADS)
set views $build/lane
file mkdir $views

# LANE DATABASE
# One corner in this session, so the model gets that corner's delays alone.
read_kit $platform $corner {L SL R} {fakeram7_64x256 fakeram7_64x28}
read_db $lane_db
source $platform/setRC.tcl

# CONSTRAINTS
# The lane's functional constraints without the port driver, which the model would
# otherwise count into every arc; the top's own cells drive these pins.
set source [open $root/constraints/rfs_lane.func.sdc]
set lines [split [read $source] "\n"]
close $source
set view_sdc [open $views/rfs_lane.sdc w]
puts $view_sdc [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $view_sdc
read_sdc $views/rfs_lane.sdc

# VIEWS
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}
set library rfs_lane_[string tolower $corner]
write_timing_model -library_name $library -cell_name rfs_lane $views/$library.lib
write_abstract_lef -bloat_occupied_layers $views/rfs_lane.lef

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "lane views from %s: outline %.3f x %.3f um, %s" [file tail $lane_db] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {$placed ? "wires estimated from the placement" : "no placement, pin loads only"}]]
