# CORE CLOCK SINKS
# The sinks of clock_sinks that clk reaches, rising; the pclk registers are left out.
proc core_clock_sinks {} {
  set sinks {}
  foreach sink [clock_sinks] {
    if {![catch {clock_arrival [lindex $sink 1] SS}]} {
      lappend sinks $sink
    }
  }
  return $sinks
}

# The lane's own insertion delay at a corner, from its model: the max_clock_tree_path value
# (or min_, the earliest register) for a sharp edge at the clock pin.
proc lane_insertion {build corner {bound max}} {
  set in [open $build/lane/rfs_lane_[string tolower $corner].lib]
  set text [read $in]
  close $in
  set pattern {_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)}
  if {![regexp $bound$pattern $text -> value]} {
    error "no ${bound}_clock_tree_path in the lane model at $corner"
  }
  return $value
}

# CLOCK REPORT
# Late arrival of clk at the top's registers, its SRAMs and the lanes' clock pins at each
# corner, and at the lanes' registers as the pin's arrival plus the lane's own insertion, into
# reports/NAME_clock.txt. Insertion is the latest of these and skew their spread.
proc report_top_clock {build name corners} {
  set file $build/reports/${name}_clock.txt
  set out [open $file w]
  set sinks [core_clock_sinks]
  foreach corner $corners {
    with_output_to_variable latency {report_clock_latency -scenes $corner -digits 1}
    puts $out "CORNER $corner"
    puts $out $latency
    set inside [lane_insertion $build $corner]
    set registers {}
    set srams {}
    set pins {}
    foreach sink $sinks {
      lassign $sink distance pin macro
      set late [lindex [clock_arrival $pin $corner] 1]
      if {!$macro} {
        lappend registers $late
      } elseif {[string match u_lane* $pin]} {
        lappend pins $late
        puts $out [format "lane %s %.1f ps, its registers %.1f ps" $pin $late [expr {$late + $inside}]]
      } else {
        lappend srams $late
        puts $out [format "sram %s %.1f ps" $pin $late]
      }
    }
    set lane_registers [lmap pin $pins {expr {$pin + $inside}}]
    set all [concat $registers $srams $lane_registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set max [tcl::mathfunc::max {*}$all]
    puts $out [format "FIGURE %s insertion_ps %.1f skew_ps %.1f register_mean_ps %.1f register_range_ps %.1f %.1f sram_range_ps %.1f %.1f lane_pin_range_ps %.1f %.1f lane_inside_ps %.1f" \
      $corner $max [expr {$max - [tcl::mathfunc::min {*}$all]}] $mean \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $inside]
  }
  close $out
  puts [exec grep FIGURE $file]
}
