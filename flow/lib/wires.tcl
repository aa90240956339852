# WIDE WIRES
# Near a pin the router draws a net of a non-default rule at the layer's own width (a taper).
# Where a taper runs on in line with a wide wire of the same layer and ends beyond it, the
# metal of the two is no longer a rectangle, which the kit forbids on M2 to M7. The router's
# own check passed such a join of the top's clock net clknet_9_6__f_clk on M6 at (179.49,
# 277.98) um, which sign-off's DRC found (rule M6.AUX.3, run 029); a second route of the same
# build left one on M7 at (178.70, 281.11) um, which the router did report.
# Each net of a rule is checked on the rule's wide layers: every connected piece of its metal
# there, vias' plates included, must fill its bounding box.
proc wide_layers {rule} {
  set layers {}
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer_rule getWidth] > [$layer getWidth]} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

proc union_fills_box {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap r $rects {list [lindex $r 0] [lindex $r 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap r $rects {list [lindex $r 1] [lindex $r 3]}]]]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# Returns {net layer x y} for each piece that is not a rectangle, at its bounding box's middle.
proc wide_wire_bends {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || $rule eq "" || [$net getWire] eq "NULL"} continue
    set layers [wide_layers $rule]
    set shapes [dict create]
    set it [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $it begin [$net getWire]
    while {[$it next $shape]} {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        if {[lsearch -exact $layers [$layer getName]] >= 0} {
          dict lappend shapes [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      # A via's plates, from its definition about its origin.
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} continue
        dict lappend shapes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    dict for {layer rects} $shapes {
      # Connected pieces: rectangles that overlap or touch.
      set count [llength $rects]
      for {set i 0} {$i < $count} {incr i} {
        set piece($i) $i
      }
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $rects $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          lassign [lindex $rects $j] bx0 by0 bx1 by1
          if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
            set a $i
            while {$piece($a) != $a} { set a $piece($a) }
            set b $j
            while {$piece($b) != $b} { set b $piece($b) }
            set piece($a) $b
          }
        }
      }
      set pieces [dict create]
      for {set i 0} {$i < $count} {incr i} {
        set a $i
        while {$piece($a) != $a} { set a $piece($a) }
        dict lappend pieces $a [lindex $rects $i]
      }
      array unset piece
      dict for {root members} $pieces {
        if {[llength $members] < 2 || [union_fills_box $members]} continue
        set x0 [tcl::mathfunc::min {*}[lmap r $members {lindex $r 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap r $members {lindex $r 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap r $members {lindex $r 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap r $members {lindex $r 3}]]
        lappend found [list [$net getName] $layer [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      }
    }
  }
  return $found
}

# Takes the rule off each net named and routes it again at the layers' own width, inside an
# incremental global route. The caller checks the result.
proc route_without_rule {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    $net setNonDefaultRule NULL
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
}
