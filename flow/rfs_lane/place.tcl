set input pdn.odb
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
# A first pass places the flops, by which the scan chains are stitched, and a second one
# settles the chain wires. The die is about 40% cells outside the macros, so a density of
# 0.60 leaves room for the clock tree and repair without starving any region.
set density 0.60
global_placement -timing_driven -routability_driven -density $density

# SCAN CHAINS
puts "scan chain lengths: [scan_stitch [scan_flops] [port_bits scan_in] [port_bits scan_out]]"
global_placement -incremental -timing_driven -routability_driven -density $density

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
run_hook place_repair
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $build/reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.txt

report_stage $build place
save_stage $build place
