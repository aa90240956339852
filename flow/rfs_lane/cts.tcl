set input place.odb
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# CLOCK WIRES
# The tree routes on M4 to M6, whose resistance is close to M5's 19 ohm/um; the platform's
# clock estimate of 51 ohm/um would make the tree build for wires almost three times slower.
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart from the
# registers. Their clock pins leave the clock net for the build and hang on the register
# tree after it.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams $inst
    $pin disconnect
  }
}

# TREE
# Leaves of at most 24 registers within 30 um. SLVT buffers, about a seventh of the cells,
# keep the insertion delay near 300 ps at SS through the clock gates' own subtrees.
set clock_buffer BUFx6f_ASAP7_75t_SL
set tree_options [list \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30]
run_hook cts_tree

# Unsized, the clock gates behind the per-bank stages and the group-stored window buffers took
# the tree three levels deeper (insertion 325 ps against 279 ps at placement).
build_clock_tree $tree_options

# SCAN LINKS
puts "scan chain lengths: [scan_reorder [port_bits scan_in]]"

# SRAMS ON THE REGISTER TREE
# Each macro is fed from a net of the register tree near its clock pin, through a chain of
# buffers laid along the way, so that its arrival comes nearest the registers' mean at SS.
# The first buffer stands by the net's driver, so the net itself gains little load.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set feeds {}
foreach net [clock_tree_nets [[$block findBTerm clk] getNet]] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend feeds [list $net [$driver getInst]]
  }
}
set registers {}
foreach sink [clock_sinks] {
  if {![lindex $sink 2]} {
    lappend registers [lindex [clock_arrival [lindex $sink 1] SS] 1]
  }
}
set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "registers' mean clock arrival at SS: %.1f ps" $target]
set chain_master [[ord::get_db] findMaster $clock_buffer]

# The twelve nearest nets, chains of one buffer at least, ending 8 um below the macro's top.
foreach sram $srams {
  hang_sram $sram $feeds $target $chain_master 12 1 8
}
detailed_placement

# REPAIR
# The port budgets count from the registers' mean clock arrival once the tree stands.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $build cts_tree SS

repair_design
repair_timing -setup -setup_margin 10
run_hook cts_repair

# Hold at both corners. The macros ask 50 ps at their typical view, which the fast corner
# leaves to buffers on every macro input.
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $build/reports/cts_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $build/reports/cts_hold_$corner.txt
  puts [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps" $corner [sta::worst_slack -max -scene $corner] \
    [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_drv.txt
report_clock_tree $build cts $corners

report_stage $build cts
save_stage $build cts
