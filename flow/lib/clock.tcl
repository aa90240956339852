# CLOCK NETWORK
# Nets of the tree below the net given, through buffers and inverters but not through clock
# gates, with the cell that drives each.
proc clock_tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins on a net.
proc net_register_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  return $sinks
}

# Early and late arrival (ps) of the rising clock edge at a pin, at one corner.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge at $pin"
  }
  return [list $early $late]
}

# One sink for each net that clocks registers or macros: the one farthest from its driver,
# which has the most wire behind it. The spread between leaves dwarfs that within one.
proc clock_sinks {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm clk]
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set distance 0
    } else {
      lassign [[$driver getInst] getLocation] x0 y0
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    if {![dict exists $nets $net] || $distance > [lindex [dict get $nets $net] 0]} {
      dict set nets $net [list $distance "[$inst getName]/[[$pin getMTerm] getName]" [$master isBlock]]
    }
  }
  return [dict values $nets]
}

# CLOCK REPORTS
# Latency and skew of the tree at each corner, into reports/NAME_clock.txt: the tool's
# latency and skew reports, and the figures that the run table takes from the sinks of
# clock_sinks, the latest late arrival at a register or macro (insertion) and the spread of
# late arrivals over them (skew), macros shown apart.
proc report_clock_tree {build name corners} {
  set file $build/reports/${name}_clock.txt
  set out [open $file w]
  set sinks [clock_sinks]
  foreach corner $corners {
    with_output_to_variable latency {report_clock_latency -scenes $corner -digits 1}
    with_output_to_variable setup {report_clock_skew -scenes $corner -digits 1}
    puts $out "CORNER $corner"
    puts $out $latency
    puts $out $setup
    set registers {}
    set macros {}
    foreach sink $sinks {
      lassign $sink distance pin macro
      set late [lindex [clock_arrival $pin $corner] 1]
      if {$macro} {
        lappend macros $late
        puts $out [format "macro %s %.1f" $pin $late]
      } else {
        lappend registers $late
      }
    }
    set all [concat $registers $macros]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $out [format "FIGURE %s insertion_ps %.1f skew_ps %.1f register_mean_ps %.1f register_range_ps %.1f %.1f macro_range_ps %.1f %.1f leaves %d" \
      $corner [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $mean \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [llength $sinks]]
  }
  close $out
  puts [exec grep FIGURE $file]
}

# SRAM CLOCK CHAINS
# A chain of buffers from a tree net's driver toward a macro's clock pin, ending beside the
# pin and, if top_clear is given, that many microns below the macro's top edge.
proc sram_chain {sram feed from length master {top_clear 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set macro [$sram getBBox]
  set side [expr {[$box xMin] <= [$macro xMin] + $dbu ? -1 : 1}]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2 + $side * 3 * $dbu}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$top_clear > 0} {
    set y1 [expr {min($y1, [$macro yMax] - $top_clear * $dbu)}]
  }
  lassign [$from getLocation] x0 y0
  set previous $feed
  set cells {}
  for {set step 1} {$step <= $length} {incr step} {
    set buffer [odb::dbInst_create $block $master "sram_clock_[llength [$block getInsts]]"]
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    set share [expr {$length > 1 ? ($step - 1) / double($length - 1) : 1.0}]
    $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    set previous $net
  }
  $pin connect $previous
  return $cells
}

# Hangs a macro on the tree net among the nearest feeds (lists of net and driver) whose chain
# brings its clock arrival at SS nearest the target, at about 35 ps a buffer. Each candidate
# tries the chain length that its arrival asks for and one either side, no shorter than
# shortest; a far net costs 0.02 ps a micron.
proc hang_sram {sram feeds target master candidates shortest {top_clear 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach feed $feeds {
    lassign $feed net driver
    lassign [$driver getLocation] feed_x feed_y
    lappend near [list [expr {abs($feed_x - $x) + abs($feed_y - $y)}] $net $driver]
  }

  set best {}
  foreach candidate [lrange [lsort -integer -index 0 $near] 0 [expr {$candidates - 1}]] {
    lassign $candidate distance feed driver
    set start [lindex [clock_arrival "[$driver getName]/Y" SS] 1]
    set guess [expr {max($shortest, round(($target - $start) / 35.0))}]
    foreach length [list [expr {$guess - 1}] $guess [expr {$guess + 1}]] {
      if {$length < $shortest} continue
      set cells [sram_chain $sram $feed $driver $length $master $top_clear]
      estimate_parasitics -placement
      set arrival [lindex [clock_arrival "[$sram getName]/clk" SS] 1]
      set error [expr {abs($arrival - $target) + 0.02 * $distance / $dbu}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $feed $driver $distance $length $arrival]
      }
      $pin disconnect
      foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
      }
    }
  }
  lassign $best error feed driver distance length arrival
  sram_chain $sram $feed $driver $length $master $top_clear
  puts [format "%s: clock from %s %.1f um away through %d buffers, %.1f ps at SS" [$sram getName] \
    [$feed getName] [expr {$distance / double($dbu)}] $length $arrival]
}

# TREE WITH SIZED CLOCK GATES
# The RTL's clock gates are x1 RVT cells, and behind them the gated branches set the tree's
# depth. The tree builder may size them in SLVT like its buffers; repair leaves them alone.
proc build_clock_tree {options} {
  unset_dont_use {ICG*_SL}
  clock_tree_synthesis {*}$options
  set_dont_use {ICG*}
}
