set platform $::env(PLATFORM_DIR)
set build $::env(BLOCK_BUILD)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach file [lsort [glob $root/flow/lib/*.tcl]] {
  source $file
}
set_thread_count $::env(THREADS)

# VIEWS
# Slow corner only until the clock tree; from there on a stage names both, since hold needs
# the fast one. The lane is a hardened block whose abstract and timing models are written from
# its latest database (flow/sapajou_rfs/lane_views.tcl). Stages on ideal clocks read the lane on
# its ideal clock; the tree and later stages read it with its own insertion delay.
if {![info exists corners]} {
  set corners SS
}
if {![info exists lane_clock]} {
  set lane_clock ideal
}
set macros {fakeram7_256x256 fakeram7_256x32}
read_kit $platform $corners {L SL R} $macros
read_lef $build/lane/rfs_lane.lef
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set suffix [expr {$lane_clock eq "ideal" ? "_ideal" : ""}]
  read_liberty {*}$scene $build/lane/rfs_lane_[string tolower $corner]$suffix.lib
}

# DESIGN
# The stage names its input: the netlist for the floorplan, else the last stage's database.
if {[file extension $input] eq ".v"} {
  read_verilog $build/$input
  link_design sapajou_rfs
} else {
  read_db $build/$input
}
source $platform/setRC.tcl

# CELLS FOR REPAIR
# LVT and SLVT as in synthesis. Scan flops may change size, never kind.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL* ICG* DFFASRHQN* *_R}

# PORT BUFFERS
# Setup repair takes a buffer out where that gains time, a port's too (m_axi_rvalid once the
# event counters were added), and sign-off wants a buffer between every port and its logic.
# Each repair notes the input ports that have one and puts back those that lost it.
proc port_buffered {net} {
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return 0
  }
  return [regexp {^(BUF|HB|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]
}

proc buffered_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [port_buffered $net]} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc restore_port_buffers {ports} {
  set block [ord::get_db_block]
  set restored {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    if {[port_buffered $net]} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buffer \
      -net_name port_net
    lappend restored $port
  }
  puts "port buffers put back: [llength $restored] $restored"
}

# ROUTING LAYERS
# Signals and the clock on M2 to M7; M8 and M9 carry only the grid.
proc set_top_layers {} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}
if {[file extension $input] ne ".v"} {
  set_top_layers
}

# CONSTRAINTS
# The flow times scan_en as data, so that it gets a buffer tree and the shift paths get hold
# repair; the sign-off modes hold it constant by case analysis. It changes only around the
# shift clock's edges, so its tree across the die may take the whole core period. Once the
# tree stands (a stage sets clock_tree_built), the port budgets count from the registers' mean
# clock arrival, so the clock stage reads the constraints again after building it.
proc read_constraints {} {
  read_sdc $::root/constraints/sapajou_rfs.func.sdc
  unset_case_analysis [get_ports scan_en]
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
read_constraints

run_hook setup
