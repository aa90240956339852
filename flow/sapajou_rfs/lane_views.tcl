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

# A lane database with a clock tree gives the model its insertion delay: the clock is
# propagated, so the arcs count from the clock pin and the pin carries the tree's latency,
# which the top's tree builder balances against.
set block [ord::get_db_block]
set clock_tree_built [expr {[llength [clock_tree_nets [[$block findBTerm clk] getNet]]] > 1}]
read_sdc $views/rfs_lane.sdc

# VIEWS
# A routed lane is timed on its extracted parasitics. Estimated from the placement, the routed
# lane's mean insertion read 261 ps at SS against 310 extracted.
set spef [file rootname $lane_db].spef
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted wires"
} elseif {$placed} {
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
} else {
  set wires "no placement, pin loads only"
}
set library rfs_lane_[string tolower $corner]
write_timing_model -library_name $library -cell_name rfs_lane $views/$library.lib

# The top's stages before its own tree time on ideal clocks, where the lanes' insertion would
# put every lane path 260 to 330 ps out of step with the top's registers. They read a model of
# the lane on its ideal clock, which stands for a balanced tree.
unset_propagated_clock [all_clocks]
write_timing_model -library_name ${library}_ideal -cell_name rfs_lane $views/${library}_ideal.lib
write_abstract_lef -bloat_occupied_layers $views/rfs_lane.lef

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "lane views from %s: outline %.3f x %.3f um, %s, %s" [file tail $lane_db] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $wires \
  [expr {$clock_tree_built ? [format "clock insertion %.1f ps" [mean_clock_arrival clk]] : "ideal clock"}]]
