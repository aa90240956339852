set input route.odb
set corners {SS FF}
set lane_clock inserted
set clock_tree_built 1
source [file join [file dirname [file dirname [info script]]] sapajou_rfs setup.tcl]
source $root/flow/sapajou_rfs/clocks.tcl
source $root/flow/eco/splice.tcl
source $root/flow/eco/change.tcl
set eco $::env(ECO_BUILD)
file mkdir $eco/reports

# The clock reports read the lane's models beside the database.
file delete $eco/lane
file link -symbolic $eco/lane [file normalize $build/lane]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -resistance 5.93e-03 -capacitance 1.76146e-01
puts "start: $build/$input, cones $::env(ECO_CONES)"

# Every start cell and its place, to show at the end that none moved.
set start [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start [$inst getName] [$inst getLocation]
}

proc eco_save {name} {
  write_db $::eco/$name.odb
  puts "saved $::eco/$name.odb"
}

proc eco_timing {label} {
  foreach corner $::corners {
    puts [format "%s: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner]]
  }
}

# The routing stage's wide-wire check, after every detailed route: a trunk-rule net whose wide
# wire and taper make a shape that is not a rectangle is routed again without the rule, and
# the ECO stops if one remains. Its lines are written again here, since the routing stage is
# frozen with release 1.0.
proc eco_detailed_route {label} {
  detailed_route -output_drc $::eco/reports/${label}_drc.rpt -verbose 1
  set bends [wide_wire_bends]
  foreach bend $bends {
    puts [format "wide wire not a rectangle: %s on %s at (%.3f, %.3f) um" {*}$bend]
  }
  if {[llength $bends]} {
    set names [lsort -unique [lmap bend $bends {lindex $bend 0}]]
    route_without_rule $names
    detailed_route -output_drc $::eco/reports/${label}_drc.rpt -verbose 1
    puts "trunk rule taken off and routed again: [join $names {, }]"
    set bends [wide_wire_bends]
    if {[llength $bends]} {
      puts stderr "eco: wide wires still not rectangles after $label: $bends"
      exit 1
    }
  }
  puts "$label: wide-wire check clean"

  # The router ends a call that it finds slow to close; up to two more calls go on from there.
  for {set call 0} {[route_violations $label] > 0 && $call < 2} {incr call} {
    detailed_route -output_drc $::eco/reports/${label}_drc.rpt -verbose 1
  }
  set ::route_violations [route_violations $label]
  puts "$label: $::route_violations router violations left"
}

proc route_violations {label} {
  set report [open $::eco/reports/${label}_drc.rpt]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}

# Start cells that no longer stand where they stood.
proc start_moves {label} {
  set moved 0
  dict for {name location} $::start {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
      incr moved
    }
  }
  puts "$label: $moved start cells moved"
  return $moved
}

# Start cells are held while the new ones are placed and repaired: fixed in their rows, since
# the repairs make room for their buffers by moving neighbours otherwise, and dont_touch, so
# that no repair sizes or rebuilds them.
proc hold_start_cells {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start [$inst getName]]} continue
    $inst setDoNotTouch $hold
    if {$hold && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      dict set ::held [$inst getName] 1
    } elseif {!$hold && [dict exists $::held [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  if {!$hold} {
    set ::held [dict create]
  }
}
set held [dict create]

# SPLICE
# The fill leaves the rows first, and the incremental global route follows every edit below.
remove_fillers
global_route -start_incremental

set scan_enable [[[$block findBTerm scan_en] getNet] getName]
lassign [cone_apply $::env(ECO_CONES) eco_counters 1 [$block findNet $scan_enable]] added gates old_nets
lassign [sweep_dead $old_nets] removed touched
hold_start_cells 1
set new_cells [concat $added $gates]
puts "splice: [llength $added] registers and [llength $gates] gates added, [llength $removed] gates removed"
set out [open $eco/reports/removed.txt w]
puts $out [join [lsort $removed] \n]
close $out
eco_save eco_splice

# PLACEMENT
# A new cell starts at the middle of the placed pins that it connects to, taken again until
# every cell has a place, and an event flop beside its port register. Then legalization on
# the free sites near there. Letting the new cells settle further for short wires (each to
# the weighted middle of its nets' pins, twenty times) packed them around the register file
# so densely that detailed routing left 27,000 violations there (run 034).
proc pin_centre {inst located} {
  set x_sum 0.0
  set y_sum 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $located [$cell getName]]} continue
      lassign [dict get $located [$cell getName]] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr pins
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pins
    }
  }
  if {$pins == 0} {
    return {}
  }
  list [expr {round($x_sum / $pins)}] [expr {round($y_sum / $pins)}]
}

set located [dict create]
dict for {name location} $start {
  dict set located $name $location
}
set registers [register_index]
set beside [dict create]
foreach inst $added {
  set base [register_base [$inst getName]]
  if {[dict exists $eco_beside $base]} {
    set reference [dict get $registers [dict get $eco_beside $base]]
    dict set located [$inst getName] [$reference getLocation]
    dict set beside [$inst getName] 1
  }
}
set waiting [lmap inst $new_cells {
  if {[dict exists $located [$inst getName]]} continue
  set inst
}]
for {set round 0} {[llength $waiting] && $round < 20} {incr round} {
  set later {}
  set found {}
  foreach inst $waiting {
    set centre [pin_centre $inst $located]
    if {![llength $centre]} {
      lappend later $inst
      continue
    }
    lappend found [$inst getName] $centre
  }
  foreach {name centre} $found {
    dict set located $name $centre
  }
  set waiting $later
}
if {[llength $waiting]} {
  puts stderr "eco: no place found for [llength $waiting] new cells"
  exit 1
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $located [$inst getName]]
  $inst setPlacementStatus PLACED
}
detailed_placement

# CLOCK LEAVES
# Each new flop hangs on an existing leaf of the core clock: an event flop beside a port
# register on that register's leaf, the others on the nearest ungated leaf by the middle of
# its registers, at most eight new flops a leaf. Capping a leaf at the largest leaf's count
# as well sent counter flops to leaves across the die, with 219 ps of slew at their clock
# pins (run 034).
proc leaf_gated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves [dict create]
set largest 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $added} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set sinks [net_register_sinks $net]
  set largest [expr {max($largest, $sinks)}]
  if {[clock_port $inst] ne "clk" || [leaf_gated $net]} continue
  set members [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    [$iterm getInst] getLocation
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
  dict set leaves [$net getName] [list $x $y $sinks 0]
}
puts "clock leaves: [dict size $leaves] ungated leaves of clk, largest leaf $largest registers"

set farthest 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  set base [register_base [$inst getName]]
  lassign [$inst getLocation] x y
  if {[dict exists $eco_beside $base]} {
    set reference [dict get $registers [dict get $eco_beside $base]]
    set leaf [[[$reference findITerm CLK] getNet] getName]
  } else {
    set leaf ""
    set best 0
    dict for {name entry} $leaves {
      lassign $entry lx ly sinks extra
      if {$extra >= 8} continue
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$leaf eq "" || $distance < $best} {
        set leaf $name
        set best $distance
      }
    }
    set farthest [expr {max($farthest, $best)}]
  }
  if {[dict exists $leaves $leaf]} {
    dict set leaves $leaf [lreplace [dict get $leaves $leaf] 3 3 [expr {[lindex [dict get $leaves $leaf] 3] + 1}]]
  }
  [$inst findITerm CLK] connect [$block findNet $leaf]
  lappend touched $leaf
}
puts [format "clock leaves: new flops at most %.1f um from the middle of their leaf's registers" \
  [expr {double($farthest) / $dbu}]]

# SCAN
# Each new flop joins the top's own core chains (16 to 19) after the nearest chain flop whose
# output feeds the next flop's SI directly, and takes that flop's scan enable net. The ports
# stay as they were.
set links {}
foreach chain {16 17 18 19} {
  lassign [scan_trace "scan_in\[$chain\]"] head order tail
  foreach inst $order {
    lappend links $inst $chain
  }
}
proc next_scan_input {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return NULL
}
set stitched [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  lassign [$inst getLocation] x y
  set after NULL
  set best 0
  foreach {flop chain} $links {
    if {[next_scan_input $flop] eq "NULL"} continue
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$after eq "NULL" || $distance < $best} {
      set after $flop
      set best $distance
      set after_chain $chain
    }
  }
  set next [next_scan_input $after]
  set link [[$after findITerm QN] getNet]
  set follower [$next getInst]
  set follower_held [$follower isDoNotTouch]
  $follower setDoNotTouch 0
  $next disconnect
  [$inst findITerm SI] connect $link
  set output [odb::dbNet_create $block "[$inst getName]_scan_qn"]
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    [$inst findITerm QN] connect $output
  } else {
    odb::dbNet_destroy $output
  }
  $next connect [[$inst findITerm QN] getNet]
  $follower setDoNotTouch $follower_held
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  lappend touched [$link getName] [[[$inst findITerm QN] getNet] getName] [[[$after findITerm SE] getNet] getName]
  lappend links $inst $after_chain
  dict incr stitched $after_chain
}
foreach chain {16 17 18 19} {
  lassign [scan_trace "scan_in\[$chain\]"] head order tail
  puts [format "scan chain %d: %d flops, %d of them new" $chain [llength $order] \
    [expr {[dict exists $stitched $chain] ? [dict get $stitched $chain] : 0}]]
}
# NEW CELLS SINCE A POINT
proc new_since {names} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} continue
    set inst
  }
}
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
global_connect
eco_save eco_place

# ROUTE
# Every net with a new or lost pin is routed again: its wires go, the incremental global
# route ends, and the detailed route fills in what has no wires.
set rerouted [dict create]
foreach inst [new_since $start] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name $touched {
  dict set rerouted $name 1
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset rerouted $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route: [dict size $rerouted] nets to route again"
global_route -end_incremental
eco_detailed_route eco_route
eco_save eco_route

# REPAIR
# Timing, slew and hold on extracted wires only: on wires estimated from the placement the
# frozen paths read tens of ps worse than they are, and a repair there buffered them (run 034).
# Start cells are held, so the repair sizes, buffers and rebuilds the new logic and buffers
# the nets it shares with them. Repairs move no cell, and may spend area freely.
set_opt_config -area_per_period 10
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
eco_timing "routed ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/reports/eco_route_drv.txt
set needs_repair 0
foreach corner $corners {
  if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
    set needs_repair 1
  }
}
if {[file size $eco/reports/eco_route_drv.txt] > 0} {
  set needs_repair 1
}
# Up to three rounds, each with a detailed route and the wide-wire check.
for {set round 1} {$needs_repair && $round <= 3} {incr round} {
  set before [instance_names]
  global_route -start_incremental
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin 0 -skip_cell_moves -skip_placing_again
  start_moves "repair round $round"
  detailed_placement
  start_moves "repair round $round, legalized"
  foreach inst [new_since $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  global_route -end_incremental
  eco_detailed_route eco_repair_$round
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  eco_timing "repaired ECO, round $round"
  set needs_repair 0
  foreach corner $corners {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
      set needs_repair 1
    }
  }
}
eco_save eco_repair

# ANTENNAS
# Rerouted long nets can break the antenna rule again.
if {[check_antennas] > 0} {
  global_route -start_incremental
  repair_antennas
  detailed_placement
  global_route -end_incremental
  eco_detailed_route eco_antenna
}

# FILL AND SUPPLIES
hold_start_cells 0
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# REPORTS
# Start cells that moved or went, besides the dead gates and the fill.
set moved_cells 0
set lost 0
dict for {name location} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed} {
      incr lost
      puts "start cell gone: $name"
    }
    continue
  }
  if {[$inst getLocation] ne $location} {
    incr moved_cells
    puts "start cell moved: $name"
  }
}
set final_added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr final_added
  }
}
puts "FIGURE eco cells_added $final_added cells_removed [llength $removed] cells_moved $moved_cells cells_lost $lost nets_rerouted [dict size $rerouted] router_violations $route_violations"
if {$moved_cells || $lost} {
  puts stderr "eco: start cells moved or removed beyond the dead gates"
  exit 1
}
if {$route_violations} {
  puts stderr "eco: the last detailed route left $route_violations violations"
  exit 1
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/route.spef
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $eco/reports/route_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 > $eco/reports/route_hold_$corner.txt
}
eco_timing "detailed route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/reports/route_drv.txt
report_top_clock $eco route $corners
report_stage $eco route 0
save_stage $eco route
