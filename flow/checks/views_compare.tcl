lassign $argv level corner folder
set problems {}

# TOLERANCES (ps)
# The model keeps each arc as a table over eight input slews and five to eight loads, and
# the check reads it between those points. Linear interpolation there is good to about 1% of
# an arc, and the longest arcs at a port (clock insertion, a register and the port's
# buffers) reach about 300 ps at the lane and 700 ps at the top.
set model_tolerance [dict get {rfs_lane 3.0 sapajou_rfs 7.0} $level]
# The hand-off delays are written to 0.1 fs and the reports to 10 fs.
set sdc_tolerance 0.1

# REPORTS
proc read_report {file} {
  global problems
  set ports [dict create]
  set worst {}
  set bounded {}
  if {![file isfile $file]} {
    lappend problems "no report $file"
    return [list $ports $worst {}]
  }
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^port (\S+) setup (\S+) hold (\S+)$} $line -> name setup hold]} {
      dict set ports $name [list $setup $hold]
    } elseif {[regexp {^worst setup (\S+) hold (\S+)$} $line -> setup hold]} {
      set worst [list $setup $hold]
    } elseif {[regexp {^bounded (\S+)$} $line -> name]} {
      lappend bounded $name
    } elseif {[regexp {^boundary (\S+) (\S+) setup (\S+) hold (\S+)$} $line -> instance port setup hold]} {
      dict set ::boundaries $instance $port [list $setup $hold]
    }
  }
  close $in
  if {![dict size $ports]} {
    lappend problems "no port lines in $file"
  }
  if {![llength $worst]} {
    lappend problems "no worst slack line in $file"
  }
  return [list $ports $worst $bounded]
}

set boundaries [dict create]
set reports [dict create]
foreach reading {model netlist constraints constraints_without_credit} {
  dict set reports $reading [read_report $folder/${level}_[string tolower $corner]_$reading.txt]
}

# PORT BY PORT
# Both readings must report the same ports, constrained or not, and each slack within the
# tolerance. The largest difference and its port are kept for the summary.
proc compare {first second tolerance label {skip {}}} {
  global problems reports
  set one [lindex [dict get $reports $first] 0]
  set two [lindex [dict get $reports $second] 0]
  set largest 0.0
  set where none
  set failing 0
  foreach name [lsort -unique [concat [dict keys $one] [dict keys $two]]] {
    if {![dict exists $one $name] || ![dict exists $two $name]} {
      lappend problems "$label: port $name is missing from one reading"
      incr failing
      continue
    }
    foreach side {setup hold} a [dict get $one $name] b [dict get $two $name] {
      if {"$name $side" in $skip} continue
      if {$a eq "none" || $b eq "none"} {
        if {$a ne $b} {
          lappend problems "$label: $name $side is $a against $b"
          incr failing
        }
        continue
      }
      set difference [expr {abs($a - $b)}]
      if {$difference > $largest} {
        set largest $difference
        set where "$name $side"
      }
      if {$difference > $tolerance} {
        incr failing
        if {$failing <= 5} {
          lappend problems [format "%s: %s %s %.2f ps against %.2f ps" $label $name $side $a $b]
        }
      }
    }
  }
  if {$failing > 5} {
    lappend problems "$label: [expr {$failing - 5}] more ports differ"
  }
  puts [format "%s: %d ports, largest difference %.2f ps (%s), tolerance %.2f ps, %d over" \
    $label [dict size $one] $largest $where $tolerance $failing]
  return $largest
}

# A port whose paths are bounded by a maximum delay that ignores clock latency (the resets)
# is judged on the netlist alone for setup, since the model's check arcs hold the level's
# clock insertion, which the bound leaves out.
set bounded [lsort -unique [concat [lindex [dict get $reports model] 2] [lindex [dict get $reports netlist] 2]]]
set skip [lmap name $bounded {string cat $name " setup"}]
if {[llength $bounded]} {
  puts "setup on the netlist alone: [join $bounded {, }]"
}
set model_largest [compare model netlist $model_tolerance "model against netlist" $skip]
set sdc_largest [compare constraints_without_credit netlist $sdc_tolerance "hand-off against project constraints"]

# The credit that the project's constraints get at the ports, the largest difference
# between their slack with it and the hand-off's; the hand-off must never read more slack.
set credit 0.0
set with_credit [lindex [dict get $reports constraints] 0]
set handoff [lindex [dict get $reports netlist] 0]
dict for {name slacks} $handoff {
  if {![dict exists $with_credit $name]} continue
  foreach a $slacks b [dict get $with_credit $name] side {setup hold} {
    if {$a eq "none" || $b eq "none"} continue
    set credit [expr {max($credit, $b - $a)}]
    if {$a - $b > $sdc_tolerance} {
      lappend problems "$name $side reads $a ps with the hand-off constraints, more than $b ps with the project's"
    }
  }
}
puts [format "credit for shared clock paths at the ports, project constraints only: up to %.2f ps" $credit]

# WORST SLACK
# The netlist's worst setup and hold slack must agree under both constraints, or else the
# hand-off's worst must be a port path that reads less only by that credit: equal to the
# worst port slack, and below the project's worst.
lassign [lindex [dict get $reports netlist] 1] handoff_setup handoff_hold
lassign [lindex [dict get $reports constraints] 1] project_setup project_hold
foreach side {setup hold} index {0 1} handoff_worst [list $handoff_setup $handoff_hold] \
    project_worst [list $project_setup $project_hold] {
  if {$handoff_worst eq "" || $project_worst eq ""} continue
  if {$handoff_worst eq "none" || $project_worst eq "none"} {
    lappend problems "worst $side slack $handoff_worst ps with the hand-off constraints against $project_worst ps with the project's"
    continue
  }
  if {abs($handoff_worst - $project_worst) <= $sdc_tolerance} continue
  set port_worst 1e30
  dict for {name slacks} $handoff {
    set value [lindex $slacks $index]
    if {$value ne "none"} {
      set port_worst [expr {min($port_worst, $value)}]
    }
  }
  if {$handoff_worst > $project_worst || abs($handoff_worst - $port_worst) > $sdc_tolerance} {
    lappend problems "worst $side slack $handoff_worst ps with the hand-off constraints against $project_worst ps with the project's"
  } else {
    puts [format "worst %s slack is a port path: %.2f ps with the hand-off constraints, %.2f ps with the project's credit" \
      $side $handoff_worst $project_worst]
  }
}
# LANE BOUNDARIES
# Reported for each placement of the lane, not judged.
dict for {instance ports} $boundaries {
  set line "lane boundary $instance:"
  foreach side {setup hold} index {0 1} {
    set worst 1e30
    set where none
    dict for {port slacks} $ports {
      set value [lindex $slacks $index]
      if {$value ne "none" && $value < $worst} {
        set worst $value
        set where $port
      }
    }
    append line [format " worst %s %s ps at %s," $side [expr {$where eq "none" ? "none" : [format %.2f $worst]}] $where]
  }
  puts [string trimright $line ,]
}

lassign [lindex [dict get $reports model] 1] model_setup model_hold
puts [format "FIGURE views %s %s model_difference_ps %.2f sdc_difference_ps %.2f credit_ps %.2f worst_setup_ps %s worst_hold_ps %s project_setup_ps %s project_hold_ps %s model_setup_ps %s model_hold_ps %s" \
  $level $corner $model_largest $sdc_largest $credit $handoff_setup $handoff_hold $project_setup $project_hold $model_setup $model_hold]

if {[llength $problems]} {
  puts "VIEWS CHECK FAIL $level $corner: [join $problems {; }]"
  exit 1
}
puts "VIEWS CHECK PASS $level $corner"
