# SCAN REPLACEMENT
# Each rising-edge DFFHQN becomes the SDFH of its size and flavour under the same name, with SE
# on the enable port's net and SI left for stitching. The masters differ in pins, so the cell is
# made anew. DFFASRHQN (the reset synchronizers) has no scan twin and stays off the chains.
proc scan_replace {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  return $count
}

# Scan flops, by master.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# SCAN STITCHING
# The flops are cut into one horizontal band per chain, equal in count. A chain runs east
# through the upper half of its band and back west through the lower half, so it starts and
# ends at the west edge, where its ports are. SDFH has only QN, so each link inverts.
#
# No chain may end on a flop whose name matches one of the patterns in last_not (the first
# stage of a synchronizer); such a flop trades places with the one before it.
proc scan_stitch {flops scan_in_ports scan_out_ports {last_not {}}} {
  set block [ord::get_db_block]
  set chains [llength $scan_in_ports]
  set placed [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band $half end]]
    set west [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set order [lmap entry [concat $east $west] {lindex $entry 0}]
    foreach pattern $last_not {
      if {[llength $order] > 1 && [string match $pattern [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
      }
    }

    set previous [[$block findBTerm [lindex $scan_in_ports $chain]] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$output getNet]
    }
    scan_drive_port [lindex $scan_out_ports $chain] $previous
    lappend lengths [llength $order]
  }
  return $lengths
}

# The port leaves the tie cell that held it low and joins the chain's last net.
proc scan_drive_port {port net} {
  set term [[ord::get_db_block] findBTerm $port]
  set old [$term getNet]
  $term connect $net
  if {$old eq "NULL"} {
    return
  }
  set ties {}
  set loads 0
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
  } else {
    # Synthesis may share the port's tie cell with other constant pins: those keep it, and
    # the net gives up the port's name, or a netlist written from the database gives the
    # port two drivers.
    $old rename "[string map {[ _ ] _} $port]_tie"
  }
}

# CLOCK DOMAINS
# The port whose clock reaches the flop, traced back through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# SCAN REORDER
# After the clock tree, each chain keeps its flops and its ends but is stitched again leaf by
# leaf of the tree: the flops of one leaf buffer follow each other, so nearly every link joins
# two flops with the same clock and needs no hold buffer. Leaves are visited as the placement
# stitching went, east through the upper half of the chain's band and back west through the
# lower half.
proc scan_reorder {scan_in_ports} {
  set lengths {}
  foreach port $scan_in_ports {
    lassign [scan_trace $port] head order tail
    set flops {}
    foreach inst $order {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y [[$inst findITerm CLK] getNet]]
    }
    set ys [lsort -integer [lmap entry $flops {lindex $entry 2}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]

    set groups [dict create]
    foreach entry $flops {
      dict lappend groups [lindex $entry 3] $entry
    }
    set upper {}
    set lower {}
    dict for {net members} $groups {
      set count [llength $members]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / $count}]
      if {$y >= $middle} {
        lappend upper [list $x [lsort -integer -index 1 $members]]
      } else {
        lappend lower [list $x [lsort -integer -decreasing -index 1 $members]]
      }
    }
    set visits [concat [lsort -integer -index 0 $upper] [lsort -integer -decreasing -index 0 $lower]]

    set previous $head
    foreach visit $visits {
      foreach entry [lindex $visit 1] {
        set inst [lindex $entry 0]
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        }
        set previous [$output getNet]
      }
    }
    scan_attach_tail $tail $previous
    lappend lengths [llength $order]
  }
  scan_remove_idle_repeaters
  return $lengths
}

# A chain from its scan_in port: the net at the first SI, the flops in order, and the pin or
# port that takes the last flop's output. Links may pass buffers and inverters.
proc scan_trace {port} {
  set block [ord::get_db_block]
  lassign [scan_next [[$block findBTerm $port] getNet]] kind head input
  set order {}
  while {$kind eq "flop"} {
    set inst [$input getInst]
    lappend order $inst
    lassign [scan_next [[$inst findITerm QN] getNet]] kind net input
  }
  if {$kind ne "end"} {
    error "scan chain from $port ends nowhere after [llength $order] flops"
  }
  return [list $head $order $input]
}

# The next link below a net: {flop NET SI-pin}, {end NET pin-or-port}, or {none}. A scan
# port's own buffer counts as the end.
proc scan_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        return [list end $net $term]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $net $iterm]
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        set below [$output getNet]
        if {$below eq "NULL"} continue
        foreach term [$below getBTerms] {
          if {[$term getIoType] eq "OUTPUT" && [string match BUF* $master]} {
            return [list end $net $iterm]
          }
        }
        lappend queue $below
      }
    }
  }
  return none
}

proc scan_attach_tail {tail net} {
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }
}

# Buffers and inverters that the old links left without a load.
proc scan_remove_idle_repeaters {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
