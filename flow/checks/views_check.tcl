set platform $::env(PLATFORM_DIR)
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set reading $::env(VIEWS_READ)
set views $::env(VIEWS_DIR)
set sdc $::env(VIEWS_SDC)
set out_file $::env(VIEWS_OUT)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach file [lsort [glob $root/flow/lib/*.tcl]] {
  source $file
}
source $root/flow/checks/inputs.tcl
set_thread_count $::env(THREADS)
set problems {}

# INPUTS
set view_lef $views/$level.lef
set view_netlist $views/$level.v
set view_lib $views/${level}_[string tolower $corner].lib
set view_spef $views/${level}_[string tolower $corner].spef
set inputs [list $view_lef $view_netlist $sdc]
lappend inputs {*}[expr {$reading eq "model" ? [list $view_lib] : [list $view_spef]}]
set blocks [expr {[info exists ::env(VIEWS_BLOCKS)] ? $::env(VIEWS_BLOCKS) : {}}]
foreach {block_lef block_lib} $blocks {
  lappend inputs $block_lef $block_lib
}
lappend problems {*}[missing_files $inputs]
if {[llength $problems]} {
  puts "VIEWS CHECK FAIL $level $corner $reading: [join $problems {; }]"
  exit 1
}

# PORTS OF THE NETLIST
# The bits of every port that the level's netlist declares, in its own order.
proc netlist_ports {file module} {
  set in [open $file]
  set inside 0
  set ports {}
  while {[gets $in line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $module " $line]
      continue
    }
    if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+\s+\S+\s+\(} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> direction - high low name]} {
      continue
    }
    if {$high eq ""} {
      lappend ports [list $name $direction {}]
    } else {
      lappend ports [list $name $direction [list $high $low]]
    }
  }
  close $in
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction range
    if {![llength $range]} {
      lappend bits $name
      continue
    }
    lassign $range high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  return $bits
}

set ports [netlist_ports $view_netlist $level]
set netlist_bits [lsort [port_bits $ports]]
if {![llength $netlist_bits]} {
  puts "VIEWS CHECK FAIL $level $corner $reading: no module $level with ports in $view_netlist"
  exit 1
}

# KIT AND ABSTRACT
# The abstract must carry exactly the netlist's signal ports.
set macros [dict get {rfs_lane {fakeram7_64x256 fakeram7_64x28} sapajou_rfs {fakeram7_256x256 fakeram7_256x32}} $level]
read_kit $platform $corner {L SL R} $macros
foreach {block_lef block_lib} $blocks {
  read_lef $block_lef
  read_liberty $block_lib
}
read_lef $view_lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  lappend problems "no macro $level in $view_lef"
  set lef_bits {}
} else {
  set lef_bits {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_bits [$mterm getName]
    }
  }
  set lef_bits [lsort $lef_bits]
}
if {$lef_bits ne $netlist_bits} {
  set only_lef [lmap bit $lef_bits {expr {$bit in $netlist_bits ? [continue] : $bit}}]
  set only_netlist [lmap bit $netlist_bits {expr {$bit in $lef_bits ? [continue] : $bit}}]
  lappend problems "abstract and netlist ports differ: [llength $only_lef] only in the abstract ([lrange $only_lef 0 2]), [llength $only_netlist] only in the netlist ([lrange $only_netlist 0 2])"
}
puts "ports: [llength $netlist_bits] in the netlist, [llength $lef_bits] in the abstract"

# DESIGN
# The model is timed as the one instance of a wrapper with the netlist's ports, so that the
# hand-off constraints find the same port names on both readings.
if {$reading eq "model"} {
  read_liberty $view_lib
  set library [get_name [lindex [get_libs ${level}_[string tolower $corner]] 0]]
  set lib_cell [get_lib_cells -quiet $library/$level]
  if {$lib_cell eq ""} {
    lappend problems "no cell $level in $view_lib"
  } else {
    set missing {}
    foreach bit $netlist_bits {
      if {[$lib_cell find_liberty_port $bit] eq "NULL"} {
        lappend missing $bit
      }
    }
    if {[llength $missing]} {
      lappend problems "[llength $missing] netlist ports not in the model, first [lindex $missing 0]"
    }
  }
  set wrapper [file rootname $out_file]_wrapper.v
  set out [open $wrapper w]
  puts $out "module ${level}_view ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $out [format "  %s %s%s;" $direction [expr {[llength $range] ? "\[[join $range :]\] " : ""}] $name]
  }
  puts $out "  $level u_view ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${level}_view
} else {
  read_verilog $view_netlist
  link_design $level
}

# PARASITICS AND CONSTRAINTS
# The netlist's parasitics go in before the constraints, whose port budgets (in the
# project's constraints) count from the registers' clock arrival, and again after them, so
# that the port loads are timed with the wires.
if {$reading ne "model"} {
  read_spef $view_spef
}
set clock_tree_built 1
read_sdc $sdc
if {$reading ne "model"} {
  read_spef $view_spef
}

# PORT SLACK
# Worst setup and hold slack of the paths through each port bit; a port that no path
# constrains (a clock, a port under case analysis or a false path) reads "none".
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}
proc report_ports {file} {
  set out [open $file w]
  set reported 0
  foreach bit $::netlist_bits {
    if {$bit in $::clock_ports} continue
    set port [get_ports -quiet $bit]
    if {$port eq ""} {
      lappend ::problems "no port $bit in the design"
      continue
    }
    puts $out [format "port %s setup %s hold %s" $bit [slack_text [get_property $port slack_max]] \
      [slack_text [get_property $port slack_min]]]
    incr reported
  }
  set worst_setup [slack_text [sta::worst_slack -max]]
  set worst_hold [slack_text [sta::worst_slack -min]]
  puts $out "worst setup $worst_setup hold $worst_hold"
  close $out
  puts "$::level $::corner $::reading: $reported ports reported, worst setup $worst_setup ps, hold $worst_hold ps"
}
# Ports whose paths are bounded by a maximum delay that ignores clock latency: the model's
# check arcs hold the clock insertion inside the level, which such a bound can't take out.
set in [open $sdc]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set bounded {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_max_delay\M.*-ignore_clock_latency} $line] && [regexp -- {-from (.*?)( -to |$)} $line -> from]} {
    foreach {- name} [regexp -all -inline {get_ports \{?([^\}\]]+)\}?\]} $from] {
      lappend bounded {*}[string trim $name]
    }
  }
}

report_ports $out_file
set out [open $out_file a]
foreach name [lsort -unique $bounded] {
  puts $out "bounded $name"
}
close $out

# LANE BOUNDARIES
# On the top's netlist, the worst slack at each lane's pins, by port, for every placement of
# the lane. Reported, not judged here: the lane's model holds its own side of each budget.
if {$reading eq "netlist" && [llength $blocks]} {
  set out [open $out_file a]
  foreach inst [get_cells -quiet -filter "ref_name == rfs_lane" *] {
    set groups [dict create]
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} continue
      set name [get_property $pin lib_pin_name]
      regsub {\[\d+\]$} $name {} group
      foreach side {setup hold} property {slack_max slack_min} {
        set value [get_property $pin $property]
        if {$value eq "" || abs($value) > 1e20} continue
        if {![dict exists $groups $group $side] || $value < [dict get $groups $group $side]} {
          dict set groups $group $side $value
        }
      }
    }
    foreach group [lsort [dict keys $groups]] {
      set line "boundary [get_full_name $inst] $group"
      foreach side {setup hold} {
        append line " $side " [expr {[dict exists $groups $group $side] ? [format %.2f [dict get $groups $group $side]] : "none"}]
      }
      puts $out $line
    }
  }
  close $out
}

# The project's constraints count an output's budget from a register inside the level, whose
# clock path shares the tree with the launching register's, and the timer credits the shared
# part's early and late spread. The hand-off constraints count from the clock port and get no
# such credit, so the ports are reported again without it.
if {$reading eq "constraints"} {
  set sta_crpr_enabled 0
  report_ports [file rootname $out_file]_without_credit.txt
}
if {[llength $problems]} {
  puts "VIEWS CHECK FAIL $level $corner $reading: [join $problems {; }]"
  exit 1
}
