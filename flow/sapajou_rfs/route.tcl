set input cts.odb
set corners {SS FF}
set lane_clock inserted
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -resistance 5.93e-03 -capacitance 1.76146e-01

# GLOBAL ROUTE
# The lanes' west pins are reached through the 20 um channel in front of them, so the gcells
# over capacity there are counted apart, in every fifth round and at the end.
set congestion $build/reports/congestion_route
file delete -force $congestion
file mkdir $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion/route.rpt \
  -congestion_report_iter_step 5

set column_edge [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfs_lane"} continue
  [$inst getBBox] xMin
}]]
set pin_zone [list [expr {double($column_edge) / $dbu - 21.0}] [expr {double($column_edge) / $dbu + 1.5}]]
proc count_congestion {file zone} {
  set in [open $file]
  set text [read $in]
  close $in
  set all 0
  set near 0
  foreach {match x0} [regexp -all -inline {bbox = \(([0-9.]+), [0-9.]+\)} $text] {
    incr all
    if {$x0 >= [lindex $zone 0] && $x0 <= [lindex $zone 1]} {
      incr near
    }
  }
  list $all $near
}
proc report_congestion {directory zone} {
  set last {0 0}
  foreach file [lsort -dictionary [glob -nocomplain $directory/*.rpt]] {
    set last [count_congestion $file $zone]
    puts [format "congestion %s: %d gcells over capacity, %d of them at the lane pins" [file tail $file] {*}$last]
  }
  return $last
}
report_congestion $congestion $pin_zone

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "global route, before repair: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
# SCAN INPUTS
# The functional constraints leave the scan inputs untimed, and sign-off's shift mode read
# -50.2 ps of hold at SS from scan_in[16] into its chain's first flop (run 018), where this stage
# reads -47.6 ps once they are timed. They are timed here for hold, with 20 ps of margin.
unset_path_exceptions -from [get_ports {scan_in[*]}]
set core_scan_in [lsearch -all -inline -not [lmap port [get_ports scan_in*] {get_name $port}] {scan_in\[20\]}]
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports $core_scan_in]
set_input_delay {*}[at_mean_arrival pclk] -min -20 [get_ports {scan_in[20]}]
set_false_path -setup -from [get_ports {scan_in[*]}]

global_route -start_incremental
set port_buffers [buffered_inputs]
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
restore_port_buffers $port_buffers
detailed_placement
global_route -end_incremental

# The repaired die is routed again in full for its count of overflow. A route that ends clean
# stores no markers and leaves the last route's in the report, so those are cleared first.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL" && $category ne ""} {
    odb::dbMarkerCategory_destroy $category
  }
}
clear_route_markers
file delete -force $congestion/final.rpt
global_route -allow_congestion -congestion_report_file $congestion/final.rpt
set overflow 0
set overflow_at_pins 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL" && $category ne "" && [file exists $congestion/final.rpt]} {
  lassign [count_congestion $congestion/final.rpt $pin_zone] overflow overflow_at_pins
}
puts [format "overflow after repair: %d gcells, %d of them at the lane pins" $overflow $overflow_at_pins]

estimate_parasitics -global_routing
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $build/reports/grt_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 > $build/reports/grt_hold_$corner.txt
  puts [format "global route: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_drv.txt
report_top_clock $build grt $corners
set setup [sta::worst_slack -max -scene SS]
report_stage $build grt
save_stage $build grt

# DETAILED ROUTE
# Only a global route without overflow, whose setup is within 40 ps, goes on. Otherwise the
# stage stops with an error, so that no later stage takes the global route for a routed die.
# The round on extracted wires below repairs what is left: it took the first detailed route of
# run 025 from -69.6 to +6.2 ps.
if {$overflow > 0 || $setup < -40.0} {
  puts stderr [format "route: global route left %d gcells over capacity and %.1f ps of setup; no detailed route" \
    $overflow $setup]
  exit 1
}
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Long wires to the far lanes route slower than their global routes, and the routed stage
# read -20.3 ps on the fill bus to lane 3 (run 023). One round repairs setup, slew and hold on
# extracted wires and routes the changed nets again. Without the slew repair, two pins of the
# setup round's new wires read up to 325.6 ps against 320 at sign-off (run 029).
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  puts [format "first detailed route %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
global_route -start_incremental
set port_buffers [buffered_inputs]
repair_timing -setup -setup_margin 5
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
restore_port_buffers $port_buffers
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# WIDE CLOCK WIRES
# A clock net whose wide wires and tapers meet in a shape that is not a rectangle (flow/lib/
# wires.tcl) is routed again without the trunk rule. On the build of run 029 this took one
# leaf-level net of the register tree and moved setup by 0.1 ps. A shape left after that
# stops the stage.
set bends [wide_wire_bends]
foreach bend $bends {
  puts [format "wide wire not a rectangle: %s on %s at (%.3f, %.3f) um" {*}$bend]
}
if {[llength $bends]} {
  set names [lsort -unique [lmap bend $bends {lindex $bend 0}]]
  route_without_rule $names
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
  puts "trunk rule taken off and routed again: [join $names {, }]"
  set bends [wide_wire_bends]
  if {[llength $bends]} {
    puts stderr "route: wide wires still not rectangles: $bends"
    exit 1
  }
}

# FILL AND SUPPLIES
# Every row is filled, so each n-well reaches a tap; each flavour's implant takes its own
# filler. The clock stage's own buffers and the repair's cells join the supply nets here: the
# first whole run found 94 supply pins on no net (run 018).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $build/reports/route_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 > $build/reports/route_hold_$corner.txt
  puts [format "detailed route: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_drv.txt
report_top_clock $build route $corners
report_stage $build route
save_stage $build route
