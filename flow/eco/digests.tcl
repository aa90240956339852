source [file join [file dirname [info script]] splice.tcl]
source [file join [file dirname [file dirname [info script]]] lib kit.tcl]

# Digests of the frozen netlist's nets, for the cones of the patched one to match.
read_kit $::env(PLATFORM_DIR) SS {L SL R} {fakeram7_256x256 fakeram7_256x32}
read_lef $::env(ECO_LANE_LEF)
read_verilog $::env(ECO_FROZEN)
link_design sapajou_rfs
write_digests $::env(ECO_DIGESTS)
puts "frozen netlist $::env(ECO_FROZEN): digests of [llength [[ord::get_db_block] getNets]] nets in $::env(ECO_DIGESTS)"
