set platform $::env(PLATFORM_DIR)
set build $::env(BLOCK_BUILD)
set corner $::env(VIEW_CORNER)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach file [lsort [glob $root/flow/lib/*.tcl]] {
  source $file
}
set_thread_count $::env(THREADS)
set views $build/views
file mkdir $views

# ROUTED LANE
# One corner in this session, so the model gets that corner's delays alone.
read_kit $platform $corner {L SL R} {fakeram7_64x256 fakeram7_64x28}
read_db $build/route.odb
source $platform/setRC.tcl

# CONSTRAINTS
# The functional constraints without the port driver, which the model would otherwise count
# into every arc, since the top's own cells drive these pins. The tree stands, so the port
# budgets count from the registers' mean clock arrival.
set source [open $root/constraints/rfs_lane.func.sdc]
set lines [split [read $source] "\n"]
close $source
set view_sdc $views/rfs_lane_[string tolower $corner].sdc
set out [open $view_sdc w]
puts $out [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $out
set clock_tree_built 1
read_sdc $view_sdc

# PARASITICS
read_spef $build/route.spef

# VIEWS
# Liberty for every corner; the abstract, the netlist and the parasitics once, from SS.
set library rfs_lane_[string tolower $corner]
write_timing_model -library_name $library -cell_name rfs_lane $views/$library.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rfs_lane.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $views/rfs_lane.v
  file copy -force $build/route.spef $views/rfs_lane.spef
}
puts [format "lane views at %s: mean clock arrival %.1f ps" $corner [mean_clock_arrival clk]]
