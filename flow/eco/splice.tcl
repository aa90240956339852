# FAN-IN CONES OF A FUNCTIONAL CHANGE
# No tool computes a functional patch, so the change is carried from the patched RTL's netlist
# into the frozen design register by register. Register names match between the two
# netlists, gate and net names do not. A register's cone is the logic behind its D pin back to
# registers, macros, partitions and ports, which are the cone's leaves and exist in both.

# A register's name without the cell kind that synthesis appends ($_SDFFE_PP0P_ and the like).
proc register_base {name} {
  regsub {\$_[A-Z0-9_]+_$} $name "" base
  return $base
}

proc is_register {master} {
  regexp {^(DFF|SDF|DHL|DLL)} [$master getName]
}

proc is_clock_gate {master} {
  string match ICG* [$master getName]
}

# Cells whose outputs end a cone: registers, clock gates, macros and partitions.
proc is_leaf_cell {master} {
  expr {[$master isBlock] || [is_register $master] || [is_clock_gate $master]}
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc register_index {} {
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register [$inst getMaster]]} {
      dict set index [register_base [$inst getName]] $inst
    }
  }
  return $index
}

# EXPORT
# Writes the cones of the registers whose base names match the patterns in 'added' (new
# registers) or 'changed' (registers whose next state the change alters), from the design in
# the session, as Tcl lists that cone_apply reads. Every register of the session that is
# missing from 'known' (the frozen design's register names) must be among the added ones.
proc cone_export {added changed known file} {
  set block [ord::get_db_block]
  set targets {}
  set seen_added 0
  set seen_changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} continue
    set base [register_base [$inst getName]]
    set kind ""
    foreach pattern $added {
      if {[string match $pattern $base]} {
        set kind added
      }
    }
    foreach pattern $changed {
      if {[string match $pattern $base]} {
        set kind changed
      }
    }
    if {$kind eq "" && ![dict exists $known $base]} {
      error "register $base is new in the patched netlist but not among the added registers"
    }
    if {$kind eq "added" && [dict exists $known $base]} {
      error "register $base is listed as added but the frozen design has it"
    }
    if {$kind eq "changed" && ![dict exists $known $base]} {
      error "register $base is listed as changed but the frozen design lacks it"
    }
    if {$kind eq ""} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$kind eq "added" && [llength [$clock getBTerms]] == 0} {
      error "added register $base is clocked by [$clock getName], not straight from a clock port"
    }
    set data [[$inst findITerm D] getNet]
    lappend targets [list [$inst getName] $base [$master getName] $kind [$data getName]]
    incr seen_$kind
  }

  # Walk back from every target's D net.
  set cells [dict create]
  set leaves [dict create]
  set queue [lmap target $targets {$block findNet [lindex $target 4]}]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    set ports [lmap term [$net getBTerms] {
      if {[$term getIoType] ne "INPUT"} continue
      $term getName
    }]
    if {[llength $ports]} {
      dict set leaves $name [list port [lindex $ports 0] ""]
      continue
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      error "net $name in a cone has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[is_register $master]} {
      dict set leaves $name [list register [register_base [$inst getName]] $pin]
      continue
    }
    if {[is_leaf_cell $master]} {
      dict set leaves $name [list instance [$inst getName] $pin]
      continue
    }
    if {[dict exists $cells [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} continue
      lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
      if {[$iterm isInputSignal]} {
        lappend queue $pin_net
      }
    }
    dict set cells [$inst getName] [list [$master getName] $pins]
  }

  set out [open $file w]
  puts $out [list set cone_targets $targets]
  puts $out [list set cone_cells $cells]
  puts $out [list set cone_leaves $leaves]
  close $out
  return [list $seen_added $seen_changed [dict size $cells] [dict size $leaves]]
}

# APPLY
# Builds the cones of a file from cone_export in the design of the session. New registers
# take the patched netlist's names and masters; with 'scan' set each becomes the SDFH of its
# size and flavour with SE on the net of scan_enable_net, its SI left for the chains. New
# registers' clock pins are left for the caller. Changed registers keep their cell and take
# the new cone on D. Gates and nets get the prefix given. Returns the new registers and
# the old D nets of the changed ones.
proc cone_apply {file prefix {scan 0} {scan_enable_net NULL}} {
  source $file
  set block [ord::get_db_block]
  set db [ord::get_db]
  set registers [register_index]
  set added {}
  set old_nets {}
  set count 0

  # New registers first, since cones read them too.
  foreach target $cone_targets {
    lassign $target name base master kind
    if {$kind ne "added"} continue
    if {$scan} {
      if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
        error "added register $base is a $master, which has no scan twin"
      }
      set master SDFHx${size}_ASAP7_75t_$flavour
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$scan} {
      [$inst findITerm SE] connect $scan_enable_net
    }
    dict set registers $base $inst
    lappend added $inst
  }

  # Leaves to nets of the design.
  set nets [dict create]
  dict for {key leaf} $cone_leaves {
    lassign $leaf kind name pin
    switch $kind {
      port {
        set net [port_logic_net $name]
      }
      register {
        if {![dict exists $registers $name]} {
          error "cone leaf register $name is not in the design"
        }
        set net [pin_net [dict get $registers $name] $pin $prefix]
      }
      instance {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "cone leaf instance $name is not in the design"
        }
        set net [pin_net $inst $pin $prefix]
      }
    }
    dict set nets $key $net
  }

  # Gates, each output on a net of its own.
  set gates {}
  dict for {name cell} $cone_cells {
    lassign $cell master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[incr count]]
    lappend gates $inst
    foreach {pin key} $pins {
      if {![dict exists $nets $key]} {
        dict set nets $key [odb::dbNet_create $block ${prefix}_net_[incr count]]
      }
      [$inst findITerm $pin] connect [dict get $nets $key]
    }
  }

  # Register inputs.
  foreach target $cone_targets {
    lassign $target name base master kind data
    set inst [dict get $registers $base]
    set pin [$inst findITerm D]
    if {$kind eq "changed"} {
      lappend old_nets [$pin getNet]
      $pin disconnect
    }
    $pin connect [dict get $nets $data]
  }
  return [list $added $gates $old_nets]
}

# The net that a register output drives, made if the pin has none.
proc pin_net {inst pin prefix} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# An input port's net on the logic's side: behind the port's own buffer where the layout has
# one, so that no new load sits on the port.
proc port_logic_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "cone leaf port $name is not in the design"
  }
  set net [$term getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# DEAD GATES
# Removes every gate whose outputs drive nothing, starting from the nets given and walking
# back through the gates removed. Registers, clock gates, macros and partitions stay. Returns
# the names of the gates removed and of the nets that lost a load and stay.
proc sweep_dead {nets} {
  set block [ord::get_db_block]
  set removed {}
  set touched [lmap net $nets {$net getName}]
  set queue $touched
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[is_leaf_cell [$inst getMaster]]} continue
    set busy 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} continue
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
        foreach other [$pin_net getITerms] {
          if {[$other isInputSignal]} {
            set busy 1
          }
        }
        if {[llength [$pin_net getBTerms]]} {
          set busy 1
        }
      } else {
        lappend inputs $pin_net
      }
    }
    if {$busy} continue
    lappend removed [$inst getName]
    lappend touched {*}[lmap input $inputs {$input getName}]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    lappend queue {*}[lmap input $inputs {$input getName}]
  }
  set touched [lsort -unique [lmap name $touched {
    if {[$block findNet $name] eq "NULL"} continue
    set name
  }]]
  return [list $removed $touched]
}
