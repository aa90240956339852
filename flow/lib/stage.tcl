# STAGE HOOKS
# A hook is a file NAME.tcl in the folder named by HOOK_DIR; a stage without one runs as written.
proc run_hook {name} {
  if {![info exists ::env(HOOK_DIR)]} return
  set file [file join $::env(HOOK_DIR) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# STAGE RESULTS
proc save_stage {build name} {
  write_db $build/$name.odb
  write_def $build/$name.def
}

# Area, utilization and SLVT share of the stage, into reports/NAME.txt, with setup slack once
# the cells are placed: on wires estimated from the placement, or with estimate 0 on the
# parasitics that the session holds.
proc report_stage {build name {estimate 1}} {
  file mkdir $build/reports
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set out [open $build/reports/$name.txt w]
  puts $out "stage $name"
  puts $out [format "cells %d" $cells]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
  set placed [expr {[llength [$block getInsts]] && [[lindex [$block getInsts] end] isPlaced]}]
  if {$placed && [llength [all_clocks]]} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
    puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  }
  close $out
  set in [open $build/reports/$name.txt]
  puts [read $in]
  close $in
}
