set input place.odb
set corners {SS FF}
set lane_clock inserted
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform's clock estimate of 51 ohm/um would build the tree for wires eight times slower
# than M6. The nets of the trunk rule below are estimated on M6 and M7 at the rule's width.
set_wire_rc -clock -resistance 5.93e-03 -capacitance 1.76146e-01

# MACRO CLOCK PINS
# The tree builder would give the L2 macros a tree of their own, balanced apart from the
# registers, and it took the lanes' pins through channel B at 350 ps, so the top's registers
# were padded to 660 ps to meet the lanes' registers (run 010). The SRAMs' clock pins leave
# the clock net for the build and hang on the register tree after it; the lanes' pins leave it
# for a trunk of their own.
set clock_port_net [[$block findBTerm clk] getNet]
set srams {}
set lane_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "rfs_lane"} {
    lappend lane_pins [$inst findITerm clk]
  } else {
    lappend srams $inst
  }
  [$inst findITerm clk] disconnect
}
set lanes [lsort -dictionary [lmap iterm $lane_pins {[$iterm getInst] getName}]]

# TREE
# Leaves of at most 24 registers within 30 um, SLVT buffers, a BUFx16f root at the south-west
# clock entry.
set clock_buffer BUFx6f_ASAP7_75t_SL
set tree_options [list \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none]
run_hook cts_tree

build_clock_tree $tree_options
set tree_root [[lindex [lmap iterm [$clock_port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}] 0] getInst]

# TRUNK
# The nets of the tree that drive no register directly and span more than a leaf take wide
# wires on M6 and M7, where the die has room above the lanes and the macros. The layers' width
# tables allow 0.032 um and then 0.16 um, so the rule takes 0.16 um and the 0.072 um spacing
# of wide metal. A double-width rule is not in the tables, and the router drew every such wire
# at the least width without the rule's spacing (run 020).
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
proc make_trunk {nets} {
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set_net_routing -layers M6-M7 [get_nets [lmap net $nets {$net getName}]]
}
set trunk {}
foreach net [clock_tree_nets $clock_port_net] {
  if {[net_register_sinks $net]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 60 * $dbu} continue
  lappend trunk $net
}
make_trunk $trunk
puts "clock trunk: [llength $trunk] nets on M6 and M7 at the wide rule"

# LANE TRUNK
# From the clock entry east along the south edge and up the pin channel to channel A, where
# one branch runs east to a tap between lanes 0 and 1 and the other goes on up the channel and
# east to a tap between lanes 2 and 3. Each tap drives the two clock pins that face each other
# across its channel. BUFx24 stages stand about 150 um apart, where a stage's wire and buffer
# take about 25 ps each; at 220 um the wire alone took 55 to 65 ps (run 016). The branches
# part at the south edge, so that the wire up the pin channel drives nothing else. Channel A's
# branch is 240 um shorter and ends in four more buffers at its tap, which bring both taps
# within 4 ps of each other once routed (run 020).
proc place_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]

# Pin channel middle
set macro_east [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMax}]]
set lane_west [tcl::mathfunc::min {*}[lmap iterm $lane_pins {[[$iterm getInst] getBBox] xMin}]]
set pin_channel_x [expr {($macro_east + $lane_west) / 2.0 / $dbu}]

# Taps between facing clock pins
set tap_x [expr {([[[lindex $lane_pins 0] getBBox] xMin] + [[[lindex $lane_pins 0] getBBox] xMax]) / 2.0 / $dbu}]
set pin_y [lsort -real [lmap iterm $lane_pins {
  expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}
}]]
set channel_a [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}]
set channel_c [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2}]

set trunk_nets {}
set net $clock_port_net
foreach {x y} [list 3.0 3.0 [expr {$pin_channel_x - 32.0}] 3.0] {
  set net [place_clock_buffer lane_trunk_[llength $trunk_nets] $trunk_master $x $y $net]
  lappend trunk_nets $net
}
set split $net
set branches [list \
  a $channel_a [list $pin_channel_x $channel_a [expr {($pin_channel_x + $tap_x) / 2}] $channel_a \
                  $tap_x $channel_a $tap_x $channel_a $tap_x $channel_a $tap_x $channel_a $tap_x $channel_a] \
  c $channel_c [list $pin_channel_x $channel_a $pin_channel_x [expr {$channel_a + 150.0}] \
                  [expr {$pin_channel_x + 70.0}] $channel_c $tap_x $channel_c]]
foreach {branch channel stages} $branches {
  set net $split
  foreach {x y} $stages {
    set net [place_clock_buffer lane_trunk_${branch}[llength $trunk_nets] $trunk_master $x $y $net]
    lappend trunk_nets $net
  }
  foreach iterm $lane_pins {
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]
    if {abs($y - $channel) < 10.0} {
      $iterm connect $net
    }
  }
}
make_trunk $trunk_nets
detailed_placement
puts "lane trunk: [llength $trunk_nets] buffers, pin channel at x [format %.1f $pin_channel_x] um, taps at y [format %.1f $channel_a] and [format %.1f $channel_c] um"

# REGISTER TREE DELAY
# The lanes' registers stand at the pins' arrival plus the lane's own insertion. The top's
# register tree starts behind a chain of buffers at the entry that brings its registers' mean
# to the lanes' registers' mean, the pins' mean plus the middle of the lane's insertion. Put at
# the latest lane's latest register instead, the top's registers came 45 to 57 ps after the
# lanes' and flat skew read 141.5 ps at SS (run 025).
estimate_parasitics -placement
set inside [lane_insertion $build SS]
set lane_arrivals [lmap iterm $lane_pins {
  lindex [clock_arrival "[[$iterm getInst] getName]/clk" SS] 1
}]
set lane_mean [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
proc register_mean {} {
  set arrivals {}
  foreach sink [core_clock_sinks] {
    if {![lindex $sink 2]} {
      lappend arrivals [lindex [clock_arrival [lindex $sink 1] SS] 1]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set before [register_mean]
set target [expr {$lane_mean + ([lane_insertion $build SS min] + $inside) / 2}]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set delay_count 0
set input $clock_port_net
while {[register_mean] < $target - 10.0 && $delay_count < 16} {
  [$tree_root findITerm A] disconnect
  set input [place_clock_buffer register_delay_$delay_count $delay_master 4.0 4.0 $input]
  [$tree_root findITerm A] connect $input
  incr delay_count
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "lane pins %s ps, lane registers %.1f ps, top registers %.1f ps, then %.1f ps behind %d buffers at SS" \
  [join [lmap value $lane_arrivals {format %.1f $value}] " "] $target $before [register_mean] $delay_count]

# SCAN LINKS
# Only the top's own chains; those through the lanes keep their links. A chain whose link
# passes a cell that the tracer does not follow (synthesis uses CKINVDC cells as plain
# inverters) keeps its placement order, and hold repair serves its links.
foreach chain {16 17 18 19 20} {
  if {[catch {scan_reorder [list "scan_in\[$chain\]"]} result]} {
    puts "scan chain $chain keeps its placement order: $result"
  } else {
    puts "scan chain $chain stitched leaf by leaf: $result flops"
  }
}

# SRAMS ON THE REGISTER TREE
# Each macro is fed from a net of the register tree near its clock pin, through a chain of
# buffers laid along the way, so that its arrival comes nearest the registers' mean at SS.
# The first buffer stands by the net's driver, so the net itself gains little load. Nets above
# the leaves may feed them too: fed from leaves alone the macros came 30 to 80 ps late, since
# the leaves near them are the late ones (run 010).
estimate_parasitics -placement
set feeds {}
foreach net [clock_tree_nets $clock_port_net] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]] &&
      [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend feeds [list $net [$driver getInst]]
  }
}
set target [register_mean]
puts [format "registers' mean clock arrival at SS: %.1f ps" $target]
set chain_master [[ord::get_db] findMaster $clock_buffer]

# The six nearest nets, through one buffer at least. A macro's clock pin hung straight on a
# leaf of 24 registers took that leaf's slew to 62.3 ps at TT, over the 60 ps limit.
foreach sram $srams {
  hang_sram $sram $feeds $target $chain_master 6 1
}
detailed_placement

# REPAIR
# The port budgets count from the registers' mean clock arrival once the tree stands.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_top_clock $build cts_tree SS
foreach lane $lanes {
  lassign [clock_arrival $lane/clk SS] early late
  puts [format "%s clock pin at SS: %.1f ps" $lane $late]
}

set port_buffers [buffered_inputs]
repair_design
repair_timing -setup -setup_margin 10
run_hook cts_repair

# Hold at both corners. The macros ask 50 ps at their typical view, which the fast corner
# leaves to buffers on every macro input.
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
restore_port_buffers $port_buffers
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
  foreach lane $lanes {
    lassign [clock_arrival $lane/clk $corner] early late
    puts [format "%s %s clock pin %.1f ps" $corner $lane $late]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_drv.txt
report_top_clock $build cts $corners

report_stage $build cts
save_stage $build cts
