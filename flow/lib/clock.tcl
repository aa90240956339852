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
