# Utilization of a lane DEF (UTIL_DEF): the area of every cell but fill and decap, taps, tree,
# repair and hold buffers included, plus the macros, over the core. Exits 1 outside 63% +- 2.
set platform $::env(PLATFORM_DIR)
set target_pct 63.0
set tolerance_pct 2.0

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(UTIL_DEF)

# AREAS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells %d, %.1f um2; macros %.1f um2; fill and decap left out %d; core %.1f um2" \
  $cells $cell_area $macro_area $left_out $core_area]
puts [format "FIGURE lane_utilization_pct %.2f" $utilization]
if {abs($utilization - $target_pct) > $tolerance_pct} {
  puts [format "UTILIZATION FAIL: %.2f%% against %.0f%% +- %.0f" $utilization $target_pct $tolerance_pct]
  exit 1
}
puts [format "UTILIZATION PASS: %.2f%% against %.0f%% +- %.0f" $utilization $target_pct $tolerance_pct]
