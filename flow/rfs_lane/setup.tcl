set platform $::env(PLATFORM_DIR)
set build $::env(BLOCK_BUILD)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach file [lsort [glob $root/flow/lib/*.tcl]] {
  source $file
}
set_thread_count $::env(THREADS)

# VIEWS
# Slow corner only until the clock tree; from there on a stage names both, since hold needs
# the fast one.
if {![info exists corners]} {
  set corners SS
}
set macros {fakeram7_64x256 fakeram7_64x28}
read_kit $platform $corners {L SL R} $macros

# DESIGN
# The stage names its input: the netlist for the floorplan, else the last stage's database.
if {[file extension $input] eq ".v"} {
  read_verilog $build/$input
  link_design rfs_lane
} else {
  read_db $build/$input
}
source $platform/setRC.tcl

# CELLS FOR REPAIR
# LVT and SLVT as in synthesis. Scan flops may change size, never kind.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL* ICG* DFFASRHQN* *_R}

# SUPPLY STRAPS
# Pitch and offset of the core grid's M5 and M6 straps (pdn.tcl), which the floorplan keeps the
# M6 pins clear of.
set strap_pitch 3.78
set strap_offset 1.2

# ROUTING LAYERS
# M1 to M6, with M1 left to the cells; they need tracks, which the floorplan makes.
proc set_block_layers {} {
  set_routing_layers -signal M2-M6 -clock M2-M6
}
if {[file extension $input] ne ".v"} {
  set_block_layers
}

# CONSTRAINTS
# The flow times scan_en as data, so that it gets a buffer tree and the shift paths get hold
# repair; the sign-off modes hold it constant by case analysis. It changes only between shift
# and capture, so its paths take eight clock periods. Once the tree stands (a stage sets
# clock_tree_built), the port budgets count from the registers' mean clock arrival, so the
# clock stage reads the constraints again after building it.
if {![info exists constraints]} {
  set constraints $root/constraints/rfs_lane.func.sdc
}
proc read_constraints {} {
  read_sdc $::constraints
  unset_case_analysis [get_ports scan_en]
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_multicycle_path 8 -setup -from [get_ports scan_en]
  set_multicycle_path 7 -hold -from [get_ports scan_en]
}
read_constraints

run_hook setup
