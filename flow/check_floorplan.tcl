# Holds a placed block and the flow's settings to the floorplan and scan targets. Reads the
# DEF named by CHECK_DEF of the block CHECK_BLOCK, with the abstracts of its partitions in
# CHECK_LEFS; CHECK_STAGE final also holds the lower utilization bound. Prints PASS or FAIL
# for each target and exits 1 on any failure.
set platform $::env(PLATFORM_DIR)
set def $::env(CHECK_DEF)
set block_name $::env(CHECK_BLOCK)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
set root [file dirname [file dirname [file normalize [info script]]]]

# TARGETS
# Pins: ports by side, with the layers of that side. A partition is any block instance whose
# master is not one of the SRAMs; the channels between partitions are held to their width.
set targets [dict create rfs_lane {
  utilization {61.0 65.0}
  pins {
    west {{rst_n invalidate idle job_* miss_* fill_* scan_*} {M4 M6}}
    east {{win_*} {M4 M6}}
  }
  clock {clk north middle}
  halo {2.16 1.08}
  macros {fakeram7_64x256 fakeram7_64x28}
  macro_layout row
  chains 4
  balanced {0 1 2 3}
} sapajou_rfs {
  pins {
    west {{rst_n scan_en scan_in* scan_out* job_* presetn pclk apb_*} {M4 M6}}
    north {{m_axi_*} {M5 M7}}
    east {{win*} {M4}}
  }
  clock {clk south-west corner}
  halo {2.16 1.08}
  channel 12.0
  macros {fakeram7_256x256 fakeram7_256x32}
  macro_layout columns
  chains 21
  balanced {16 17 18 19}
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
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $def

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# The first five findings of a list, and how many more there are.
proc first_five {items} {
  set text [join [lrange $items 0 4] "; "]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]

# INSTANCES
set macros {}
set partitions {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} continue
  if {[$master isBlock] && $name ni [dict get $target macros]} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set partitions [lmap entry [lsort -dictionary -index 0 [lmap inst $partitions {list [$inst getName] $inst}]] {lindex $entry 1}]

# UTILIZATION
# Cells, taps and macros over the core; fill and decap are left out.
if {[dict exists $target utilization]} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  lassign [dict get $target utilization] low high
  set ok [expr {$utilization <= $high && ($stage ne "final" || $utilization >= $low)}]
  result utilization $ok [format "%.2f%% of %.0f um2 (target %.0f to %.0f%% when routed)" $utilization $core_area $low $high]
}

# MACROS AND KEEP-OUTS
# The edge of a macro that its signal pins are on, after its orientation. An SRAM whose pins
# are not all on one side, or a macro turned by 90 degrees, has none.
proc pin_edge {inst} {
  set master [$inst getMaster]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMax] <= [$master getWidth] / 2} {
          incr west
        } else {
          incr east
        }
      }
    }
  }
  if {$west && $east} {
    return ""
  }
  set edge [expr {$west ? "west" : "east"}]
  switch [$inst getOrient] {
    R0 - MX { return $edge }
    MY - R180 { return [expr {$edge eq "west" ? "east" : "west"}] }
    default { return "" }
  }
}

set bad {}
foreach inst [concat $macros $partitions] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
}
lassign [dict get $target macros] data_master tag_master
set data [lsearch -all -inline -glob [lmap inst $macros {list [[$inst getMaster] getName] $inst}] "$data_master *"]
set data [lmap entry $data {lindex $entry 1}]
set tags [lsearch -all -inline -glob [lmap inst $macros {list [[$inst getMaster] getName] $inst}] "$tag_master *"]
set tags [lmap entry $tags {lindex $entry 1}]

switch [dict get $target macro_layout] {
  row {
    # Every data macro's top edge is the row's top edge, and its pin edge faces a strip that
    # holds a tag macro.
    set row_top [tcl::mathfunc::max {*}[lmap inst $data {[$inst getBBox] yMax}]]
    foreach inst $data {
      set box [$inst getBBox]
      if {$row_top - [$box yMax] > 0} {
        lappend bad "[$inst getName] out of the macro row"
      }
      switch [pin_edge $inst] {
        west { set face [$box xMin]; set side -1 }
        east { set face [$box xMax]; set side 1 }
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
    set summary "[llength $data] data and [llength $tags] tag macros in one row, pins facing their strips"
  }
  columns {
    # Data macros in a west and an east column with the strip between them. Each data macro
    # and each tag macro, which stand inside the strip, has its pins on the side toward the
    # strip's middle.
    set low [tcl::mathfunc::min {*}[lmap inst $data {[$inst getBBox] xMin}]]
    set high [tcl::mathfunc::max {*}[lmap inst $data {[$inst getBBox] xMax}]]
    set middle [expr {($low + $high) / 2}]
    set west_column [lsearch -all -inline -not [lmap inst $data {expr {[[$inst getBBox] xMax] < $middle ? $inst : ""}}] ""]
    set east_column [lsearch -all -inline -not [lmap inst $data {expr {[[$inst getBBox] xMin] > $middle ? $inst : ""}}] ""]
    if {[llength $west_column] + [llength $east_column] != [llength $data] || ![llength $west_column] || ![llength $east_column]} {
      lappend bad "data macros not in two columns"
    } else {
      set strip_west [tcl::mathfunc::max {*}[lmap inst $west_column {[$inst getBBox] xMax}]]
      set strip_east [tcl::mathfunc::min {*}[lmap inst $east_column {[$inst getBBox] xMin}]]
      foreach inst $tags {
        if {[[$inst getBBox] xMin] < $strip_west || [[$inst getBBox] xMax] > $strip_east} {
          lappend bad "[$inst getName] outside the strip"
        }
      }
    }
    foreach inst [concat $data $tags] {
      set box [$inst getBBox]
      set toward [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "east" : "west"}]
      set edge [pin_edge $inst]
      if {$edge ne $toward} {
        lappend bad "[$inst getName] in [$inst getOrient] has its pins [expr {$edge eq {} ? {on no one side} : $edge}], away from the strip"
      }
    }
    set summary "[llength $west_column] and [llength $east_column] data macros in two columns, [llength $tags] tag macros in the strip, pins toward its middle"
  }
}
result macros [expr {![llength $bad]}] [expr {[llength $bad] ? [first_five $bad] : $summary}]

lassign [dict get $target halo] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro [concat $macros $partitions] {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      break
    }
  }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells within [format %.2f [um $halo_x]] x [format %.2f [um $halo_y]] um of [llength $macros] macros[expr {[llength $partitions] ? " and [llength $partitions] partitions" : ""}]"

# CHANNELS
# The partitions stand in one column, and each channel is the gap between two neighbours.
if {[dict exists $target channel]} {
  set limit [dict get $target channel]
  set stack [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] yMin] $inst}]]
  set problems {}
  set widths {}
  if {[llength $stack] < 2} {
    lappend problems "[llength $stack] partitions"
  }
  foreach below [lrange $stack 0 end-1] above [lrange $stack 1 end] {
    if {$above eq ""} break
    set low_box [[lindex $below 1] getBBox]
    set high_box [[lindex $above 1] getBBox]
    if {[$low_box xMin] != [$high_box xMin] || [$low_box xMax] != [$high_box xMax]} {
      lappend problems "[[lindex $above 1] getName] out of the column"
    }
    set width [um [expr {[$high_box yMin] - [$low_box yMax]}]]
    lappend widths [format %.3f $width]
    if {$width <= 0 || $width > $limit} {
      lappend problems [format "%.3f um between %s and %s" $width [[lindex $below 1] getName] [[lindex $above 1] getName]]
    }
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$box yMax] > [$low_box yMax] && [$box yMin] < [$high_box yMin] &&
          [$box xMax] > [$low_box xMin] && [$box xMin] < [$low_box xMax]} {
        lappend problems "[$macro getName] in the channel above [[lindex $below 1] getName]"
      }
    }
  }
  result channels [expr {![llength $problems]}] [expr {[llength $problems] ? [first_five $problems] : "[llength $partitions] partitions in one column, channels of $widths um (at most $limit)"}]
}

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
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  return inside
}
set wrong {}
set counted 0
lassign [dict get $target clock] clock_port clock_edge clock_place
set sides [dict get $target pins]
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
  lassign $place layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]

  # The clock at the middle of one edge, or within 5 um of a corner on either of its edges.
  if {$name eq $clock_port} {
    if {$clock_place eq "middle"} {
      set ok [expr {$edge eq $clock_edge && abs($x - ([$die xMin] + [$die xMax]) / 2) <= 5 * $dbu}]
    } else {
      set corner_x [expr {[string match *west $clock_edge] ? [$die xMin] : [$die xMax]}]
      set corner_y [expr {[string match south* $clock_edge] ? [$die yMin] : [$die yMax]}]
      set ok [expr {$edge in [split $clock_edge -] && hypot($x - $corner_x, $y - $corner_y) <= 5 * $dbu}]
    }
    if {!$ok} {
      lappend wrong [format "%s on the %s edge at %.1f, %.1f um" $name $edge [um $x] [um $y]]
    }
    continue
  }
  set want ""
  dict for {side rule} $sides {
    foreach pattern [lindex $rule 0] {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  if {$want eq ""} {
    lappend wrong "$name has no side"
  } elseif {$edge ne $want || $layer ni [lindex [dict get $sides $want] 1]} {
    lappend wrong "$name on the $edge edge in $layer"
  }
}
set placed [join [lmap {side rule} $sides {format "%s on %s" $side [join [lindex $rule 1] /]}] ", "]
result "pin sides" [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] wrong: [first_five $wrong]" : "$counted pins: $clock_port at the $clock_edge $clock_place, the rest $placed"}]

# SCAN CHAINS
# Each chain runs from its scan_in port through SI and QN of scan flops, buffers and inverters
# between, to its scan_out port. A chain that meets a partition's scan_in pin goes on from the
# partition's scan_out pin of the same index, and chain k must enter partition n (in name
# order) at its chain k - n x (the partition's chain count). Every flop with a scan twin is a
# scan flop on one chain, and every scan flop's SE and every partition's scan_en come from
# the scan_en port.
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
# The scan inputs (SI pins), partition scan_in pins and ports that a net reaches through
# repeaters.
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
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[lsearch -exact $::partitions $inst] >= 0 && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list partition $inst $index]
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
foreach inst $partitions {
  set iterm [$inst findITerm scan_en]
  if {$iterm eq "NULL" || [source_port [$iterm getNet]] ne "scan_en"} {
    lappend problems "[$inst getName] scan_en not from scan_en"
  }
}

set on_chain [dict create]
set broken {}
set entered [dict create]
set lengths {}
set chains [dict get $target chains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL"} {
    lappend broken "no port scan_in\[$chain\]"
    continue
  }
  set net [$term getNet]
  set length 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set next [concat [lsearch -all -inline -index 0 $loads flop] [lsearch -all -inline -index 0 $loads partition]]
    set ports [lsearch -all -inline -index 0 $loads port]
    set ports [lsearch -all -inline -glob -index 1 $ports scan_out*]
    if {[llength $next] > 1} {
      lappend broken "chain $chain forks after $length flops"
      break
    }
    if {[llength $next] == 1 && [lindex $next 0 0] eq "partition"} {
      lassign [lindex $next 0] kind inst index
      set order [lsearch -exact $partitions $inst]
      set count [llength [lsearch -all -glob [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {scan_in\[*}]]
      if {$chain != $order * $count + $index} {
        lappend broken "chain $chain enters [$inst getName] at scan_in\[$index\]"
        break
      }
      if {[dict exists $entered "[$inst getName] $index"]} {
        lappend broken "chain $chain meets [$inst getName] chain $index again"
        break
      }
      dict set entered "[$inst getName] $index" $chain
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      continue
    }
    if {[llength $next] == 1} {
      set inst [lindex $next 0 1]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend broken "chain $chain meets [$inst getName] again"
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
    lappend broken "chain $chain ends at '$end' after $length flops"
  }
  lappend lengths $length
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$missing} {
  lappend problems "$missing scan flops on no chain"
}
set partition_chains [expr {[llength $partitions] ? [llength [lsearch -all -glob [lmap mterm [[[lindex $partitions 0] getMaster] getMTerms] {$mterm getName}] {scan_in\[*}]] : 0}]
set unentered [expr {[llength $partitions] * $partition_chains - [dict size $entered]}]
if {$unentered} {
  lappend problems "$unentered partition chains on no chain"
}
if {[llength $lengths] == $chains} {
  set group [lmap chain [dict get $target balanced] {lindex $lengths $chain}]
  if {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group] > 1 + [llength $flops] / 100} {
    lappend problems "chains [dict get $target balanced] unbalanced: $group"
  }
}
set through [expr {[dict size $entered] ? ", [dict size $entered] through partitions" : ""}]
set problems [concat $problems $broken]
result "scan chains" [expr {![llength $problems]}] [expr {[llength $problems] ? [first_five $problems] : "$chains chains of $lengths flops$through, SE from scan_en"}]

# ROUTING LAYERS
# Every routing setting of the block's flow against the specification's top layer, and every
# pin and wire in the DEF. Only supply nets may use the layers above it, and each of those
# layers up to the top supply layer carries straps.
set limits [open $root/signoff/$block_name.limits.toml]
set text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> supply_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]

set settings {}
set highest ""
foreach script [lsort [glob $root/flow/$block_name/*.tcl]] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    foreach {-> kind layer} [regexp -all -inline -- {-(signal|clock) \S+-(M\d+)} $line] {
      lappend settings "[file tail $script] $kind $layer"
      if {$kind eq "signal" && ($highest eq "" || [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $highest] getRoutingLevel])} {
        set highest $layer
      }
    }
  }
  close $file
}
set above {}
foreach setting $settings {
  lassign $setting script kind layer
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend above "$kind up to $layer in $script"
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set place [pin_place $term]
  if {[llength $place] && [[$tech findLayer [lindex $place 0]] getRoutingLevel] > $top_level} {
    lappend above [$term getName]
  }
}
set straps [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level} continue
      if {$supply} {
        dict set straps [$layer getName] 1
      } else {
        lappend above [$net getName]
        break
      }
    }
  }
}
set bare {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > $top_level && $level <= $supply_level && ![dict exists $straps [$layer getName]]} {
    lappend bare [$layer getName]
  }
}
set above [lsort -unique $above]
set layers_ok [expr {$highest eq $top_layer && ![llength $above] && ![llength $bare]}]
set detail "flow routes signals up to '$highest' against $top_layer in [llength $settings] settings; [llength $above] nets, pins or settings above it"
if {[dict size $straps]} {
  append detail "; supply straps on [join [lsort [dict keys $straps]] { and }]"
}
if {[llength $bare]} {
  append detail "; no straps on [join $bare { and }]"
}
if {[llength $above]} {
  append detail ": [first_five $above]"
}
result "routing layers" $layers_ok $detail

puts [expr {$failures ? "CHECK FAIL: $failures targets missed" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
