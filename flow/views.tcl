set platform $::env(PLATFORM_DIR)
set level $::env(VIEW_LEVEL)
set build $::env(BLOCK_BUILD)
set views $::env(VIEW_DIR)
set corner [string toupper $::env(VIEW_CORNER)]
set mode $::env(VIEW_MODE)
set model [expr {$::env(VIEW_MODEL) eq "1"}]
set root [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $root/flow/lib/*.tcl]] {
  source $file
}
set_thread_count $::env(THREADS)
file mkdir $views/logs

# ROUTED LEVEL
# One corner in this session, so the model gets that corner's delays alone. The top's lanes
# are timed by the models that the top was laid out and signed off with.
switch $level {
  rfs_lane {
    read_kit $platform $corner {L SL R} {fakeram7_64x256 fakeram7_64x28}
  }
  sapajou_rfs {
    read_kit $platform $corner {L SL R} {fakeram7_256x256 fakeram7_256x32}
    read_lef $build/lane/rfs_lane.lef
    read_liberty $build/lane/rfs_lane_[string tolower $corner].lib
  }
}
read_db $build/route.odb
source $platform/setRC.tcl
read_spef $build/route.spef

# CONSTRAINTS
# A model session reads the mode's constraints without the port drivers, which the model
# would otherwise count into every arc, since the next level's own cells drive these pins. The
# tree stands, so the port budgets count from the registers' mean clock arrival.
set source [open $root/constraints/$level.$mode.sdc]
set lines [split [read $source] "\n"]
close $source
if {$model} {
  set lines [lsearch -all -inline -not -glob $lines "set_driving_cell *"]
}
set session_sdc $views/logs/$level.$mode.[string tolower $corner].sdc
set out [open $session_sdc w]
puts $out [join $lines "\n"]
close $out
set clock_tree_built 1
read_sdc $session_sdc
puts [format "%s views at %s, %s: mean clock arrival %.1f ps" \
  [dict get {rfs_lane lane sapajou_rfs top} $level] $corner $mode [mean_clock_arrival clk]]

# TIMING MODEL
# Functional mode only: shift holds scan_en at 1 and is not handed off as a model. The top's
# model covers the ports' paths into and through the lanes, as their own models time them.
# The abstract and the netlist are written once, with the slow model.
set library ${level}_[string tolower $corner]
if {$model} {
  write_timing_model -library_name $library -cell_name $level $views/$library.lib
}
if {$model && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $views/$level.v
}

# HAND-OFF CONSTRAINTS
# The timer writes the mode's constraints as it holds them, drivers included. Each port budget
# that counts from a register's clock arrival is then turned into a number from the clock
# edge at the port, at this corner, so that the file needs no other file and times the
# level's timing model as well as its netlist. The timer counts an input's maximum delay and
# an output's minimum delay from the register's late arrival, and the other two from its
# early one. The arrivals differ between corners, so each corner has its own file.
proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock edge at $pin"
  }
  return [list $early $late]
}

if {!$model} {
  set written $views/logs/$level.$mode.[string tolower $corner].written.sdc
  write_sdc -digits 4 $written
  set in [open $written]
  set lines [split [read $in] "\n"]
  close $in

  set arrivals [dict create]
  set resolved 0
  set body {}
  foreach line $lines {
    if {[string match "#*" $line] || $line eq ""} continue
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$} \
        $line -> direction delay options pin ports]} {
      if {[string match "*-reference_pin*" $line]} {
        error "a budget that is not understood: $line"
      }
      lappend body $line
      continue
    }
    if {![dict exists $arrivals $pin]} {
      dict set arrivals $pin [pin_arrival $pin]
    }
    lassign [dict get $arrivals $pin] early late
    set sides {}
    foreach side {-max -min} {
      if {[regexp "(^| )${side}( |\$)" $options]} {
        lappend sides $side
      }
    }
    regsub -all {(^| )-(min|max)(?= |$)} $options {} others
    if {![llength $sides]} {
      set sides {-max -min}
      append others " -add_delay"
    }
    foreach side $sides {
      switch $direction,$side {
        input,-max { set value [expr {$delay + $late}] }
        input,-min { set value [expr {$delay + $early}] }
        output,-max { set value [expr {$delay - $early}] }
        output,-min { set value [expr {$delay - $late}] }
      }
      lappend body [format "set_%s_delay %.4f %s %s %s" $direction $value $others $side $ports]
      incr resolved
    }
  }

  set out [open $views/${level}_[string tolower $corner].$mode.sdc w]
  puts $out "# Hand-off constraints of $level, mode $mode, corner $corner, written by flow/views.tcl"
  puts $out "# from constraints/$level.$mode.sdc on the routed database. Port budgets count from the"
  puts $out "# clock edge at the port and include the clock arrival at these registers:"
  dict for {pin times} $arrivals {
    puts $out [format "#   %s early %.1f ps, late %.1f ps" $pin {*}$times]
  }
  puts $out [join $body "\n"]
  close $out
  puts [format "%s hand-off constraints at %s, %s: %d port delays resolved from %d registers" \
    [dict get {rfs_lane lane sapajou_rfs top} $level] $corner $mode $resolved [dict size $arrivals]]
}
