set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/lib/kit.tcl
source $root/flow/checks/inputs.tcl
file mkdir $reports
set problems {}

# INPUTS
set inputs [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_SPEF) \
  $::env(FLAT_SDC)]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  lappend inputs $::env(FLAT_TOP_SPEF)
} elseif {!$development} {
  lappend problems "no top parasitics"
}
if {$corner ni {SS FF}} {
  lappend problems "corner $corner is neither SS nor FF"
}
foreach file [concat $inputs [list $::env(FLAT_LIMITS)]] {
  if {[file isfile $file]} {
    puts "reads $file"
  }
}
lappend problems {*}[missing_files $inputs]
if {[llength $problems]} {
  puts "FLAT TIMING FAIL $corner $mode: [join $problems {; }]"
  exit 1
}

# LIMITS
# A [[goal]] in the limits file whose figure names the flat insertion or skew binds; the
# specification's figures stand otherwise.
set max_insertion_ps 650.0
set max_skew_ps 120.0
set limits_source "specification"
if {[file isfile $::env(FLAT_LIMITS)]} {
  set in [open $::env(FLAT_LIMITS)]
  set text [read $in]
  close $in
  foreach block [regexp -all -inline -indices {\[\[goal\]\]} $text] {
    set body [string range $text [lindex $block 1] end]
    regexp {^(.*?)(\n\[|$)} $body -> body
    if {![regexp {figure\s*=\s*"([^"]+)"} $body -> figure] ||
        ![regexp {\mmax\s*=\s*([0-9.]+)} $body -> value]} {
      continue
    }
    if {[string match *flat*insertion* $figure]} {
      set max_insertion_ps $value
      set limits_source $::env(FLAT_LIMITS)
    } elseif {[string match *flat*skew* $figure]} {
      set max_skew_ps $value
      set limits_source $::env(FLAT_LIMITS)
    }
  }
}
puts [format "limits: insertion %.0f ps, skew %.0f ps (%s)" $max_insertion_ps $max_skew_ps $limits_source]

# VIEWS
# One corner only. With several in one session a clock's latency mixes them. The SRAMs have
# a typical view only, which is derated below.
read_kit $platform $corner {L SL R} {fakeram7_64x256 fakeram7_64x28 fakeram7_256x256 fakeram7_256x32}

# DESIGN
# Kept hierarchical, because read_spef -path needs the lane instances and their ports.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier sapajou_rfs
foreach lane $lanes {
  if {[sta::find_instance $lane] eq "NULL"} {
    lappend problems "no instance $lane"
  }
}
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == false && ref_name !~ TAPCELL*" *]]
puts "flat cells: $cells"

# PARASITICS AND CONSTRAINTS
# The parasitics go in before the constraints, whose port budgets count from the registers'
# mean clock arrival, and again after them, so that the port loads are timed with the wires.
# FLAT_SPEF_LANES may name fewer lanes, to see the annotation check fail.
set spef_lanes [expr {[info exists ::env(FLAT_SPEF_LANES)] ? $::env(FLAT_SPEF_LANES) : $lanes}]
proc read_parasitics {} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  foreach lane $::spef_lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}
read_parasitics
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# TYPICAL-ONLY MASTERS
# A master whose Liberty file does not name the session's corner has a typical view only. Its
# delays are derated by 10% on both sides and its checks on the late side, as each level's
# constraints derate its own SRAMs. The top's constraints name only the top's SRAMs, because
# its sign-off times the lanes as models, so the lanes' SRAMs take their derate here.
# FLAT_SRAM_DERATE=0 leaves this out, to see the test below fail.
set typical_masters {}
foreach library [get_libs *] {
  if {![string match "*_${corner}_*" [file tail [get_property $library filename]]]} {
    lappend typical_masters {*}[get_lib_cells [get_name $library]/*]
  }
}
if {![info exists ::env(FLAT_SRAM_DERATE)] || $::env(FLAT_SRAM_DERATE) ne "0"} {
  set_timing_derate -early 0.90 -cell_delay $typical_masters
  set_timing_derate -late 1.10 -cell_delay -cell_check $typical_masters
}

# ANNOTATION
# A driver without a load (an unused SRAM output bit, a spare adder output) carries no path
# and is skipped. A top port's own net is allowed, and so, in a development run without the
# top's parasitics, is every net that a top driver starts and every lane net that leaves a lane.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set in_report [open $reports/annotation.txt w]
puts $in_report $annotation
close $in_report
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  lappend problems "annotation report not understood"
  set unannotated_count -1
  set partial_count -1
}
set section unannotated
set counts [dict create]
set missing {}
foreach line [split $annotation "\n"] {
  if {[string match "Found*partially*" $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] ne ""} {
      dict incr counts port
    } else {
      dict incr counts unknown
      lappend missing $name
    }
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  set to_ports [expr {$net eq "" ? {} : [get_ports -quiet -of_objects $net]}]
  if {![llength $loads] && ![llength $to_ports]} {
    dict incr counts no_load
  } elseif {![string match u_lane* $name] || ($section eq "partial")} {
    if {$development} {
      dict incr counts top_wire
    } else {
      dict incr counts missing
      lappend missing $name
    }
  } else {
    dict incr counts missing
    lappend missing $name
  }
}
foreach kind {port no_load top_wire missing unknown} {
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
  }
}
puts [format "annotation: %d unannotated and %d partial drivers; %d top ports, %d without load, %d top wires (development), %d missing" \
  $unannotated_count $partial_count [dict get $counts port] [dict get $counts no_load] \
  [dict get $counts top_wire] [expr {[dict get $counts missing] + [dict get $counts unknown]}]]
if {[llength $missing]} {
  lappend problems "[llength $missing] nets unannotated, first [lindex $missing 0]"
  set out [open $reports/unannotated.txt w]
  puts $out [join $missing "\n"]
  close $out
}

# SRAM DERATES
# Each instance of a typical-only master is measured as timed: its first clock-to-output arc,
# late and early, and the setup time at its worst input, each against the library's figure.
set derate_report [open $reports/sram_derate.txt w]
set typical_count 0
set underated {}
foreach master $typical_masters {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == [get_name $master]" *] {
    incr typical_count
    set output_edge ""
    set setup_edges [dict create]
    foreach edge [concat {*}[get_timing_edges -of_objects $instance]] {
      set role [sta::Edge_role $edge]
      if {$role eq "Reg Clk to Q" && $output_edge eq ""} {
        set output_edge $edge
      } elseif {$role eq "setup"} {
        dict set setup_edges [get_full_name [get_property $edge to_pin]] $edge
      }
    }

    set setup none
    set path_end [find_timing_paths -path_delay max -to [get_pins -of_objects $instance] -group_path_count 1 -endpoint_path_count 1]
    if {$path_end ne "" && [dict exists $setup_edges [get_full_name [$path_end pin]]]} {
      set edge [dict get $setup_edges [get_full_name [$path_end pin]]]
      set transition [dict get {^ rise v fall} [$path_end end_transition]]
      set setup [expr {[$path_end margin] * 1e12 / [get_property $edge delay_max_$transition]}]
    }

    set ratios [dict create late none early none]
    if {$output_edge ne ""} {
      set clock_vertex [lindex [[get_property $output_edge from_pin] vertices] 0]
      set output_vertex [lindex [[get_property $output_edge to_pin] vertices] 0]
      foreach {side min_max} {late max early min} {
        set output_path [sta::vertex_worst_arrival_path_rf $output_vertex rise $min_max]
        set clock_path [sta::vertex_worst_arrival_path_rf $clock_vertex rise $min_max]
        if {$output_path eq "NULL" || $clock_path eq "NULL" ||
            [lindex [$output_path pins] 1] ne [get_property $output_edge from_pin]} {
          continue
        }
        dict set ratios $side [expr {([$output_path arrival] - [$clock_path arrival]) * 1e12 /
          [get_property $output_edge delay_${min_max}_rise]}]
      }
    }

    set late [dict get $ratios late]
    set early [dict get $ratios early]
    set line "[get_full_name $instance] [get_name $master]"
    foreach {side ratio} [list late $late early $early setup $setup] {
      append line " $side " [if {$ratio eq "none"} {set ratio} {format %.3f $ratio}]
    }
    puts $derate_report $line
    if {$late eq "none" || $early eq "none" || $setup eq "none" || abs($late - 1.10) > 0.002 ||
        abs($early - 0.90) > 0.002 || abs($setup - 1.10) > 0.002} {
      lappend underated $line
    }
  }
}
close $derate_report
puts [format "typical-only SRAMs: %d instances of %d masters, %d without the 10%% derate" \
  $typical_count [llength $typical_masters] [llength $underated]]
if {$typical_count == 0} {
  lappend problems "no typical-only SRAM found"
}
if {[llength $underated]} {
  lappend problems "[llength $underated] SRAMs without the 10% derate, first [lindex $underated 0]"
}

# SLACK BY CLOCK
# Worst slack per capture clock, and the sum over failing endpoints.
set slack [dict create]
foreach check {max min} {
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set value [expr {[get_property $path_end slack] * 1.0}]
    if {![dict exists $slack $check $clock wns] || $value < [dict get $slack $check $clock wns]} {
      dict set slack $check $clock wns $value
      dict set slack $check $clock tns 0.0
    }
  }
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    dict set slack $check $clock tns [expr {[dict get $slack $check $clock tns] + [get_property $path_end slack]}]
  }
}
set summary [open $reports/slack.txt w]
foreach check {max min} {
  set name [dict get {max setup min hold} $check]
  dict for {clock values} [dict get $slack $check] {
    set line [format "%s %s wns_ps %.1f tns_ps %.1f" $name $clock [dict get $values wns] [dict get $values tns]]
    puts $line
    puts $summary $line
  }
}
close $summary
set all_setup_wns [sta::worst_slack -max]
set all_hold_wns [sta::worst_slack -min]

# BETWEEN REGISTERS
# The verdict rests on paths from a register or SRAM to a register or SRAM, on both levels.
# Port budgets count from the registers' mean clock arrival, which in one flat session takes in
# the lanes' registers too; each level's sign-off judges its ports against its own registers,
# so port paths are reported here and not judged.
set register_starts [all_registers -clock_pins]
set register_ends [all_registers -data_pins]
set register_slack [dict create]
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -from $register_starts -to $register_ends \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
  set wns 1e30
  set tns 0.0
  foreach path_end $ends {
    set value [expr {[get_property $path_end slack] * 1.0}]
    set wns [expr {min($wns, $value)}]
    if {$value < 0} {
      set tns [expr {$tns + $value}]
    }
  }
  dict set register_slack $check [list $wns $tns [llength $ends]]
  puts [format "%s between registers: %d endpoints, wns_ps %.1f tns_ps %.1f" \
    [dict get {max setup min hold} $check] [llength $ends] $wns $tns]
}
lassign [dict get $register_slack max] setup_wns setup_tns
lassign [dict get $register_slack min] hold_wns hold_tns
puts [format "with ports: setup wns_ps %.1f, hold wns_ps %.1f (reported, not judged)" $all_setup_wns $all_hold_wns]

# PATHS
foreach check {max min} {
  set name [dict get {max setup min hold} $check]
  report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${name}_paths.txt
}

# LANE BOUNDARY
# Paths through a lane's ports, kept where the start lies in one lane and the end outside it,
# or the other way round. Each report holds the worst 20.
proc lane_of {pin} {
  if {[regexp {^(u_lane[0-9]+)/} [get_full_name $pin] -> lane]} {
    return $lane
  }
  return top
}
set boundary_pins {}
foreach lane $lanes {
  lappend boundary_pins {*}[get_pins -quiet $lane/*]
}
set crossing_wns [dict create max {} min {}]
foreach check {max min} {
  set name [dict get {max setup min hold} $check]
  set kept {}
  foreach path_end [find_timing_paths -path_delay $check -through $boundary_pins -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [lane_of [get_property $path_end startpoint]]
    set end [lane_of [get_property $path_end endpoint]]
    if {$start ne $end} {
      lappend kept [list [get_property $path_end slack] $path_end]
    }
  }
  set kept [lrange [lsort -real -index 0 $kept] 0 19]
  if {[llength $kept]} {
    dict set crossing_wns $check [expr {[lindex $kept 0 0] * 1.0}]
  }
  set out [open $reports/${name}_lane_boundary.txt w]
  puts $out "[llength $kept] worst paths across a lane boundary"
  close $out
  foreach entry $kept {
    set path_end [lindex $entry 1]
    with_output_to_variable text {
      report_checks -path_delay $check -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    set out [open $reports/${name}_lane_boundary.txt a]
    puts $out $text
    close $out
  }
  puts [format "%s across lane boundaries: %d paths kept, worst %s ps" $name [llength $kept] \
    [expr {[llength $kept] ? [format %.1f [dict get $crossing_wns $check]] : "none"}]]
}

# CLOCK INSERTION
# The late arrival of the rising edge at every register and SRAM clock pin of both levels,
# grouped by the clock port at the root.
set sinks [all_registers -edge_triggered -clock_pins]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach macro $macros {
  lappend sinks {*}[get_pins -of_objects $macro -filter "name == clk"]
}
set arrivals [dict create]
set groups [dict create]
set untimed 0
foreach pin $sinks {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] ^ max]
  if {$path eq "NULL"} {
    incr untimed
    continue
  }
  set root [get_full_name [lindex [$path pins] end]]
  set late [expr {[$path arrival] * 1e12}]
  dict lappend arrivals $root $late
  set group "$root [lane_of $pin] [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "SRAMs" : "registers"}]"
  dict lappend groups $group $late
}
puts [format "clock sinks: %d (%d SRAMs), %d without a clock" [llength $sinks] [llength $macros] $untimed]
if {$untimed} {
  lappend problems "$untimed clock sinks untimed"
}
set insertion 0.0
set skew 0.0
set clock_report [open $reports/clock.txt w]
dict for {root values} $arrivals {
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set line [format "root %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $root [llength $values] \
    $earliest $latest [expr {$latest - $earliest}]]
  puts $line
  puts $clock_report $line
  set insertion [expr {max($insertion, $latest)}]
  set skew [expr {max($skew, $latest - $earliest)}]
}
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts $clock_report [format "  %s: %d sinks, %.1f to %.1f ps, mean %.1f ps" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
close $clock_report

# VERDICT
set tag [expr {$development ? "flat_development" : "flat"}]
puts [format "FIGURE %s %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f boundary_setup_ps %s boundary_hold_ps %s insertion_ps %.1f skew_ps %.1f cells %d" \
  $tag $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns \
  [expr {[dict get $crossing_wns max] eq "" ? "none" : [format %.1f [dict get $crossing_wns max]]}] \
  [expr {[dict get $crossing_wns min] eq "" ? "none" : [format %.1f [dict get $crossing_wns min]]}] \
  $insertion $skew $cells]
if {$setup_wns < 0} {
  lappend problems [format "setup %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend problems [format "hold %.1f ps" $hold_wns]
}
if {$insertion > $max_insertion_ps} {
  lappend problems [format "insertion %.1f ps over %.0f" $insertion $max_insertion_ps]
}
if {$skew > $max_skew_ps} {
  lappend problems [format "skew %.1f ps over %.0f" $skew $max_skew_ps]
}
if {[dict size $arrivals] == 0} {
  lappend problems "no clock arrivals"
}
if {[llength $problems]} {
  puts "FLAT TIMING FAIL $corner $mode: [join $problems {; }]"
  exit 1
}
if {$development} {
  puts "FLAT TIMING DEVELOPMENT $corner $mode: no failure, but the top's wires are not annotated"
  exit 0
}
puts "FLAT TIMING PASS $corner $mode"
