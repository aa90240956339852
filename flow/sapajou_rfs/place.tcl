set input pdn.odb
source [file join [file dirname [info script]] setup.tcl]

# CORE RESET SYNCHRONIZER
# Its output closes job_ready on the west edge, the AXI handshakes on the north edge and the
# window outputs on the east edge in the same cycle. It stands in channel B, 13 um east of
# the lanes' west edge: about 620 um from the valid ports of lanes 0 and 3 at the east
# corners, and about 420 um from job_ready and the AXI handshakes, whose budgets are 95 and
# 50 ps tighter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfs_lane"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box yMax]
}]]
set channel_b [expr {([lindex $lane_boxes 1 2] + [lindex $lane_boxes 2 1]) / 2}]
set sync_x [expr {[lindex $lane_boxes 0 0] + round(13.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $channel_b && [$box yMax] > $channel_b && [$box xMin] <= $sync_x && [$box xMax] > $sync_x} {
    set sync_row $row
  }
}
set site_width [[$sync_row getSite] getWidth]
set sync_y [[$sync_row getBBox] yMin]
set sync_x [expr {[[$sync_row getBBox] xMin] + ($sync_x - [[$sync_row getBBox] xMin]) / $site_width * $site_width}]
set taken [lmap inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getBBox] yMin] != $sync_y} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]
foreach stage {u_stage1 u_stage2} {
  set inst [$block findInst u_reset.u_core_sync.$stage]
  set width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$sync_x < $x1 && $sync_x + $width > $x0} {
      set sync_x [expr {$x1 + ($site_width - ($x1 - [[$sync_row getBBox] xMin]) % $site_width) % $site_width}]
    }
  }
  $inst setOrient [$sync_row getOrient]
  $inst setLocation $sync_x $sync_y
  $inst setPlacementStatus FIRM
  lappend taken [list $sync_x [expr {$sync_x + $width}]]
  puts [format "%s at (%.3f, %.3f)" [$inst getName] [expr {double($sync_x) / $dbu}] [expr {double($sync_y) / $dbu}]]
  set sync_x [expr {$sync_x + $width}]
}

# GLOBAL PLACEMENT
# The top's own cells fill a small part of the top column, the channels and the port strip,
# so the density is a target for spreading rather than a limit.
set density 0.60
global_placement -timing_driven -routability_driven -density $density

# SCAN CHAINS
# Chains 0 to 15 are the lanes' own: scan_in[4n + m] reaches lane n's chain m straight, and
# its output comes back to scan_out[4n + m]. Chains 16 to 19 take the top's clk flops and
# chain 20 its pclk flops, so no chain mixes clocks, and none ends on a synchronizer's first
# stage. The synthesized netlist holds every scan output low through a tie and a buffer;
# those cells go when the port joins its chain.
proc release_port {port} {
  set term [[ord::get_db_block] findBTerm $port]
  set net [$term getNet]
  $term disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads} break
    odb::dbNet_destroy $net
    set net NULL
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}

set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfs_lane"} continue
  $inst getName
}]]
set lane_index 0
foreach lane $lanes {
  set inst [$block findInst $lane]
  for {set chain 0} {$chain < 4} {incr chain} {
    set pin [$inst findITerm "scan_out\[$chain\]"]
    if {[$pin getNet] eq "NULL"} {
      $pin connect [odb::dbNet_create $block "${lane}_scan_out_$chain"]
    }
    set port "scan_out\[[expr {4 * $lane_index + $chain}]\]"
    release_port $port
    scan_drive_port $port [$pin getNet]
  }
  incr lane_index
}

set core_flops {}
set apb_flops {}
foreach flop [scan_flops] {
  switch [clock_port $flop] {
    clk  { lappend core_flops $flop }
    pclk { lappend apb_flops $flop }
    default { error "place: [$flop getName] is clocked from no known port" }
  }
}
set ports_in {}
set ports_out {}
foreach chain {16 17 18 19} {
  lappend ports_in "scan_in\[$chain\]"
  lappend ports_out "scan_out\[$chain\]"
}
foreach port [concat $ports_out {scan_out[20]}] {
  release_port $port
}
set first_stage {*sync.stage1*}
puts "core chain lengths: [scan_stitch $core_flops $ports_in $ports_out $first_stage]"
puts "apb chain length: [scan_stitch $apb_flops {scan_in[20]} {scan_out[20]} $first_stage]"
global_placement -incremental -timing_driven -routability_driven -density $density

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs
set port_buffers [buffered_inputs]
estimate_parasitics -placement
repair_design
run_hook place_repair
repair_timing -setup
restore_port_buffers $port_buffers
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $build/reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $build/reports/place_ends.txt
report_checks -path_delay min -group_path_count 5 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.txt

# Utilization of the top column: its cells over its core less the L2 macros.
set column_edge [[[$block findInst [lindex $lanes 0]] getBBox] xMin]
set column_area [expr {double($column_edge) * [[$block getCoreArea] dy]}]
set column_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $column_edge} continue
  set area [expr {double([$box dx]) * [$box dy]}]
  if {[[$inst getMaster] isBlock]} {
    set column_area [expr {$column_area - $area}]
  } else {
    set column_cells [expr {$column_cells + $area}]
  }
}
puts [format "top column: cells %.1f um2 over %.1f um2 free, %.2f%%" [expr {$column_cells / $dbu / $dbu}] \
  [expr {$column_area / $dbu / $dbu}] [expr {100.0 * $column_cells / $column_area}]]

report_stage $build place
save_stage $build place

# ROUTABILITY
# A global route of the placed top for its congestion alone; the stage's database is saved
# above. The lanes' west pins are reached through the 15 um channel in front of them, so the
# congested gcells there are counted apart, in every fifth round and at the end.
set congestion $build/reports/congestion
file delete -force $congestion
file mkdir $congestion
set_top_layers
global_route -allow_congestion -verbose -congestion_report_file $congestion/place.rpt \
  -congestion_report_iter_step 5

set pin_zone [list [expr {double($column_edge) / $dbu - 16.0}] [expr {double($column_edge) / $dbu + 1.5}]]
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
foreach file [lsort -dictionary [glob -nocomplain $congestion/*.rpt]] {
  lassign [count_congestion $file $pin_zone] all near
  puts [format "congestion %s: %d gcells over capacity, %d of them at the lane pins" [file tail $file] $all $near]
}
