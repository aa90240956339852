# EDGE PINS
# Spreads the ports in the order given along one die edge between the coordinates first and
# last (um, along the edge), taking the layers in turn. Each pin is snapped to the nearest free
# track of its layer on the edge, so the same order gives the same pins on every copy. Given
# keepouts, a dict of spans (um) by layer where supply straps reach the edge, the ports of each
# layer go evenly over that layer's tracks outside the spans instead.
proc place_edge_pins {ports edge layers first last {keepouts {}}} {
  set count [llength $ports]
  if {$count == 0} return
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]

  set places {}
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
    set spans [expr {[dict exists $keepouts $layer] ? [dict get $keepouts $layer] : {}}]
    set free {}
    foreach track $tracks {
      set along [expr {double($track) / $dbu}]
      if {$along < $first || $along > $last} continue
      set clear 1
      foreach span $spans {
        if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend free $along
      }
    }
    dict set places $layer $free
  }

  set layer_count [llength $layers]
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % $layer_count}]]
    set along [expr {$first + $index * $step}]
    if {[llength $keepouts]} {
      set on_layer [expr {($count - 1 - $index % $layer_count) / $layer_count + 1}]
      set free [dict get $places $layer]
      if {[llength $free] < $on_layer} {
        error "place_edge_pins: $on_layer pins on $layer, [llength $free] free tracks on the $edge edge"
      }
      set spread [expr {$on_layer > 1 ? ([llength $free] - 1) / double($on_layer - 1) : 0.0}]
      set along [lindex $free [expr {round(($index / $layer_count) * $spread)}]]
    }
    switch $edge {
      left   { set location [list 0.0 $along] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      bottom { set location [list $along 0.0] }
      top    { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Port names of a bus, lowest bit first, or the name itself for a single bit.
proc port_bits {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set port [$term getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string match "${name}\\\[*\\\]" $port]} {
      set bit [string range $port [string length $name]+1 end-1]
      if {[string is digit -strict $bit]} {
        lappend bits [list $bit $port]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}
