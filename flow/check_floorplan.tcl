# Holds a placed block and the flow's settings to the floorplan and scan targets. Reads the
# DEF named by CHECK_DEF of the block CHECK_BLOCK; CHECK_STAGE final also holds the lower
# utilization bound. Prints PASS or FAIL for each target and exits 1 on any failure.
set platform $::env(PLATFORM_DIR)
set def $::env(CHECK_DEF)
set block_name $::env(CHECK_BLOCK)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set root [file dirname [file dirname [file normalize [info script]]]]

# TARGETS
set targets [dict create rfs_lane {
  utilization {61.0 65.0}
  pin_layers {M4 M6}
  clock {clk top}
  west {rst_n invalidate idle job_* miss_* fill_* scan_*}
  east {win_*}
  halo {2.16 1.08}
  chains 4
  macros {fakeram7_64x256 fakeram7_64x28}
}]
set target [dict get $targets $block_name]

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro [dict get $target macros] {
  read_lef $platform/lef/$macro.lef
}
read_def $def

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Cells, taps and macros over the core; fill and decap are left out.
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
    lappend cells $inst
  }
  if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign [dict get $target utilization] low high
set ok [expr {$utilization <= $high && ($stage ne "final" || $utilization >= $low)}]
result utilization $ok [format "%.2f%% of %.0f um2 (target %.0f to %.0f%% when routed)" $utilization $core_area $low $high]

# MACROS AND KEEP-OUTS
# Every macro is placed and fixed inside the core, and its top edge is the row's top edge.
# A data macro's pin edge (its west edge in R0, east in MY) faces a strip that holds a tag
# macro; no cell stands within the halo of a macro.
set bad {}
set data {}
set tags {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend data $inst }
    fakeram7_64x28 { lappend tags $inst }
  }
}
set row_top [tcl::mathfunc::max {*}[lmap inst $data {[$inst getBBox] yMax}]]
foreach inst $data {
  set box [$inst getBBox]
  if {$row_top - [$box yMax] > 0} {
    lappend bad "[$inst getName] out of the macro row"
  }
  switch [$inst getOrient] {
    R0 { set face [$box xMin]; set side -1 }
    MY { set face [$box xMax]; set side 1 }
    default { lappend bad "[$inst getName] in [$inst getOrient]"; continue }
  }
  set facing 0
  foreach tag $tags {
    set tag_box [$tag getBBox]
    set centre [expr {([$tag_box xMin] + [$tag_box xMax]) / 2}]
    if {($centre - $face) * $side > 0 && abs($centre - $face) < 20 * $dbu} {
      set facing 1
    }
  }
  if {!$facing} {
    lappend bad "[$inst getName] faces no tag strip"
  }
}
result macros [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[llength $data] data and [llength $tags] tag macros in one row, pins facing their strips"}]

lassign [dict get $target halo] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      break
    }
  }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells within [format %.2f [um $halo_x]] x [format %.2f [um $halo_y]] um of a macro"

# PIN SIDES
proc pin_place {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
proc edge_of {place} {
  lassign $place layer x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$x0 <= [$die xMin]} { return left }
  if {$x1 >= [$die xMax]} { return right }
  if {$y0 <= [$die yMin]} { return bottom }
  if {$y1 >= [$die yMax]} { return top }
  return inside
}
set wrong {}
set counted 0
lassign [dict get $target clock] clock_port clock_edge
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set place [pin_place $term]
  if {![llength $place]} {
    lappend wrong "$name unplaced"
    continue
  }
  incr counted
  set edge [edge_of $place]
  set layer [lindex $place 0]
  if {$name eq $clock_port} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set x [expr {([lindex $place 1] + [lindex $place 3]) / 2}]
    if {$edge ne $clock_edge || abs($x - $middle) > 5 * $dbu} {
      lappend wrong "$name at $edge [format %.1f [um $x]]"
    }
    continue
  }
  set want ""
  foreach side {west east} edge_name {left right} {
    foreach pattern [dict get $target $side] {
      if {[string match $pattern $name]} {
        set want $edge_name
      }
    }
  }
  if {$want eq ""} {
    lappend wrong "$name has no side"
  } elseif {$edge ne $want || $layer ni [dict get $target pin_layers]} {
    lappend wrong "$name on $edge $layer"
  }
}
result "pin sides" [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] wrong: [join [lrange $wrong 0 4] {; }]" : "$counted pins: $clock_port at the middle of the $clock_edge edge, the rest west or east on [join [dict get $target pin_layers] { and }]"}]

# SCAN CHAINS
# Each chain runs from its scan_in port through SI and QN of scan flops, buffers and inverters
# between, to its scan_out port. Every flop with a scan twin is a scan flop on one chain, and
# every scan flop's SE comes from the scan_en port.
proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [llength [$master getMTerms]] <= 4}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# The scan inputs (SI pins) and ports that a net reaches through repeaters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set flops {}
set plain {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFFHQN|DFFHQx|DFFLQ|SDFL|DHL|DLL)} $name]} {
    lappend plain $inst
  }
}
set problems {}
if {[llength $plain]} {
  lappend problems "[llength $plain] flops without scan, such as [[lindex $plain 0] getName]"
}
set enable_off 0
foreach inst $flops {
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr enable_off
  }
}
if {$enable_off} {
  lappend problems "$enable_off scan flops with SE not from scan_en"
}
set on_chain [dict create]
set lengths {}
set chains [dict get $target chains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL"} {
    lappend problems "no port scan_in\[$chain\]"
    continue
  }
  set net [$term getNet]
  set length 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    set ports [lsearch -all -inline -glob -index 1 $ports scan_out*]
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks after $length flops"
      break
    }
    if {[llength $next] == 1} {
      set inst [lindex $next 0 1]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "chain $chain meets [$inst getName] again"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
      continue
    }
    set end [lindex $ports 0 1]
    break
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at '$end' after $length flops"
  }
  lappend lengths $length
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$missing} {
  lappend problems "$missing scan flops on no chain"
}
if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + [llength $flops] / 100} {
  lappend problems "chains unbalanced: $lengths"
}
result "scan chains" [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "$chains chains of $lengths flops, SE from scan_en"}]

# ROUTING LAYERS
# The flow's setting against the specification's top layer, and every pin and wire in the DEF.
set limits [open $root/signoff/$block_name.limits.toml]
regexp {\ntop_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set setting ""
set setup [open $root/flow/$block_name/setup.tcl]
regexp {set_routing_layers -signal (\S+)-(\S+)} [read $setup] -> low_setting setting
close $setup
set above {}
foreach term [$block getBTerms] {
  set place [pin_place $term]
  if {[llength $place] && [[[ord::get_db_tech] findLayer [lindex $place 0]] getRoutingLevel] > $top_level} {
    lappend above [$term getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]
        break
      }
    }
  }
}
set layers_ok [expr {$setting eq $top_layer && ![llength $above]}]
result "routing layers" $layers_ok "flow routes up to '$setting' against $top_layer; [llength [lsort -unique $above]] nets or pins above it"

puts [expr {$failures ? "CHECK FAIL: $failures targets missed" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
