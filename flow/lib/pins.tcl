# EDGE PINS
# Spreads the ports in the order given along one die edge between the coordinates first and
# last (um, along the edge), taking the layers in turn. Each pin is snapped to the nearest free
# track of its layer on the edge, so the same order gives the same pins on every copy.
proc place_edge_pins {ports edge layers first last} {
  set count [llength $ports]
  if {$count == 0} return
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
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
