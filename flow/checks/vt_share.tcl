# Share of SLVT cells in netlists or DEFs: tclsh flow/checks/vt_share.tcl FILE[:COPIES] ...
# Cells count by the flavour at the end of the master's name (_SL, _L, _R). Macros, partitions
# and physical cells (taps, fill, decap) are left out. COPIES counts a partition's instances
# in the whole. Exits 1 when a file or the whole is above 35%.
set limit_pct 35.0
set failed 0

proc share {counts flavour} {
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0.0}
}

set whole [dict create SL 0 L 0 R 0]
foreach argument $argv {
  lassign [split $argument :] file copies
  if {$copies eq ""} {
    set copies 1
  }
  if {![file exists $file]} {
    puts "VT SHARE FAIL: no file $file"
    exit 1
  }
  set input [open $file]
  set text [read $input]
  close $input

  # A DEF names the master once per component, a Verilog netlist once per instance.
  set counts [dict create SL 0 L 0 R 0]
  foreach {match name flavour} [regexp -all -inline {\m([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\M} $text] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts $flavour
    }
  }
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  if {!$total} {
    puts "VT SHARE FAIL: no cells in $file"
    exit 1
  }
  foreach flavour {SL L R} {
    dict incr whole $flavour [expr {$copies * [dict get $counts $flavour]}]
  }
  set slvt [share $counts SL]
  puts [format "%s: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $file $total $slvt [share $counts L] [share $counts R]]
  if {$slvt > $limit_pct} {
    set failed 1
  }
}

set slvt [share $whole SL]
puts [format "FIGURE slvt_pct %.1f" $slvt]
if {$failed || $slvt > $limit_pct} {
  puts [format "VT SHARE FAIL: SLVT above %.0f%% of cells" $limit_pct]
  exit 1
}
puts [format "VT SHARE PASS: SLVT %.1f%% of cells, at most %.0f%%" $slvt $limit_pct]
