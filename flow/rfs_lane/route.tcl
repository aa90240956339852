set input cts.odb
set corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL ROUTE
# A fifth of M2 to M5 is kept back, as the platform does, so that the detailed router has
# room at the macros' pin faces, where every M4 track holds a pin. M6 keeps a tenth back: it
# carries the long wires over the macro row, and at a fifth 42 of its gcell edges overflowed.
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6 0.1
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "global route %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
# Hold keeps 15 ps in hand here; the round after detailed routing settles it on extracted wires.
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "repaired global route %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check has nothing to find and no
# diode is needed; it runs to show that.
check_antennas -report_file $build/reports/route_antennas.txt

# DETAILED ROUTE
# The router takes several GB; it stops rather than start with too little memory left for
# the other jobs on the machine. Touching route.stop in the build folder ends a run that
# does not converge, with the violations of its last iteration in the report.
set meminfo [open /proc/meminfo]
regexp {MemAvailable:\s+(\d+)} [read $meminfo] -> available_kb
close $meminfo
puts [format "memory available before detailed routing: %.1f GB" [expr {$available_kb / 1048576.0}]]
if {$available_kb < 12 * 1048576} {
  error "detailed routing needs about 12 GB free"
}
file delete $build/route.stop
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 \
  -droute_stop_file $build/route.stop -verbose 1

# REPAIR ON EXTRACTED WIRES
# Routed clock nets shift the fast corner's hold by about 10 ps from the global routes' estimate.
# One round repairs hold on extracted wires with 10 ps in hand, since timing across the levels
# reads a block's hold 4 to 6 ps worse than the block alone, and routes the changed nets. Setup
# is repaired first: a macro output that drives a W-stage register 300 um away was routed
# 88 ps slower than its global route (run 024). The repair's buffers there broke the slew limit
# by up to 162 ps once routed (run 027), so the round repairs slew after setup.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_first.spef
read_spef $build/route_first.spef
foreach corner $corners {
  puts [format "first detailed route %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_design -slew_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 \
  -droute_stop_file $build/route.stop -verbose 1

# FILL
# Every row is filled, so each n-well reaches a tap; each flavour's implant takes its own filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the router's patches.
report_stage $build route
save_stage $build route

# REPORTS
# Timing on extracted wires, at each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $build/reports/route_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $build/reports/route_hold_$corner.txt
  puts [format "extracted %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_drv.txt
report_clock_tree $build route $corners
report_stage $build route_extracted 0
