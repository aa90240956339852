# Flat insertion delay and skew at SS: every flop and macro clock pin of both levels, through the
# top's tree and each lane's. TREE_NETLISTS lists the lane's netlist and then the top's,
# TREE_TOP names the top module, TREE_SDC its constraints, and TREE_SPEFS holds pairs of an
# instance path (- for the top) and its SPEF. Exits 1 on a miss or when it cannot measure.
set platform $::env(PLATFORM_DIR)
set max_insertion_ps 650.0
set max_skew_ps 120.0

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach vt {LVT SLVT RVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram7_256x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach netlist $::env(TREE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TREE_TOP)
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Read after the constraints, so that the loads they set are timed with the wires.
set problems {}
set spefs $::env(TREE_SPEFS)
if {![llength $spefs]} {
  lappend problems "no parasitics"
}
foreach {path file} $spefs {
  if {![file exists $file]} {
    lappend problems "no parasitics $file"
  } elseif {$path eq "-"} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# SINKS
set sinks [all_registers -edge_triggered -clock_pins]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach macro $macros {
  lappend sinks {*}[get_pins -of_objects $macro -filter "name == clk"]
}

# ARRIVALS
# Rising edges, labelled by the clock port at the path's root. A sink whose clock path holds
# no buffer or inverter hangs on the clock port or a gate alone, so no tree reaches it.
sta::worst_slack -max
set arrivals [dict create]
set untimed 0
set bare 0
foreach pin $sinks {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] ^ max]
  if {$path eq "NULL"} {
    incr untimed
    continue
  }
  set steps [$path pins]
  dict lappend arrivals [get_full_name [lindex $steps end]] [expr {[$path arrival] * 1e12}]
  set repeaters 0
  foreach step $steps {
    if {[$step is_driver] && ![$step is_top_level_port]} {
      set cell [[$step instance] liberty_cell]
      if {$cell ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [$cell name]]} {
        incr repeaters
      }
    }
  }
  if {!$repeaters} {
    incr bare
  }
}
puts [format "sinks %d (%d macros), untimed %d, without a tree %d" [llength $sinks] [llength $macros] $untimed $bare]
if {$untimed} {
  lappend problems "$untimed sinks untimed"
}
if {$bare} {
  lappend problems "$bare sinks without a tree"
}

# LIMITS
set worst_insertion 0.0
set worst_skew 0.0
dict for {root values} $arrivals {
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set skew [expr {$latest - $earliest}]
  puts [format "root %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $root [llength $values] $earliest $latest $skew]
  set worst_insertion [expr {max($worst_insertion, $latest)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
}
puts [format "FIGURE flat_insertion_ps %.1f" $worst_insertion]
puts [format "FIGURE flat_skew_ps %.1f" $worst_skew]
if {$worst_insertion > $max_insertion_ps} {
  lappend problems [format "insertion %.1f ps over %.0f" $worst_insertion $max_insertion_ps]
}
if {$worst_skew > $max_skew_ps} {
  lappend problems [format "skew %.1f ps over %.0f" $worst_skew $max_skew_ps]
}

if {[llength $problems]} {
  puts "CLOCK TREE FAIL: [join $problems {; }]"
  exit 1
}
puts "CLOCK TREE PASS"
