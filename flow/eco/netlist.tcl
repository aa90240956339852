source [file join [file dirname [info script]] splice.tcl]
source [file join [file dirname [file dirname [info script]]] lib kit.tcl]

# The frozen netlist with the cones spliced in. New registers are clocked from the clock
# port, as in the patched netlist.
read_kit $::env(PLATFORM_DIR) SS {L SL R} {fakeram7_256x256 fakeram7_256x32}
read_lef $::env(ECO_LANE_LEF)
read_verilog $::env(ECO_FROZEN)
link_design sapajou_rfs
set block [ord::get_db_block]
set before [llength [$block getInsts]]

lassign [cone_apply $::env(ECO_CONES) eco_counters] added gates old_nets
set clock [[$block findBTerm clk] getNet]
foreach inst $added {
  [$inst findITerm CLK] connect $clock
}
lassign [sweep_dead $old_nets] removed touched

set out $::env(ECO_BUILD)/synth.v
write_verilog $out
puts "frozen netlist $::env(ECO_FROZEN), cones $::env(ECO_CONES)"
puts "registers added [llength $added], gates added [llength $gates], gates removed [llength $removed]"
puts "cells [llength [$block getInsts]] (release 1.0: $before), written to $out"
