set input synth.v
source [file join [file dirname [info script]] setup.tcl]

# OUTLINE
# The partition's outline, the same for all four copies. Its height is 565 x 0.192 um, so that
# the mirrored copies keep their M4 and M6 pins on the top's tracks. It lifts the macro row one
# 2.16 um step over that of the first freeze's 552 steps (563 would be the least that does),
# and it puts the top's north edge 1.8 um clear of the top's last M8 strap: at 563 that strap
# ended 0.15 um inside the edge, and its vias to the M7 straps left 18 AXI pins with no access.
# The core keeps four rows free at the south edge and 20 sites at the sides; its north edge is
# the first row edge over the data macros.
set width 412.236
set height 108.48
set margin 1.08
set row 0.27

# Macro origins 0.012 um above a 2.16 um grid put their M4 pins on tracks (0.048 um) and
# their edges just over a row edge.
set macro_grid 2.16
set data_height 46.8
set data_width 33.25
set tag_width 14.63
set tag_height 6.0
set steps [expr {int(($height - $data_height) / $macro_grid)}]
while {1} {
  set data_y [expr {$steps * $macro_grid + 0.012}]
  set core_top [expr {$margin + ceil(($data_y + $data_height - $margin) / $row - 1e-6) * $row}]
  if {$core_top <= $height - 0.5} break
  incr steps -1
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] $core_top]
make_kit_tracks
set_block_layers

# L1 MACROS
# One row along the north edge. Each tag macro takes the two data macros nearest to it in the
# hierarchy. The pair faces the bank strip between them (MY pins east, R0 pins west), and the
# tag macro stands in the strip near the north edge.
set block [ord::get_db_block]
set data {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend data [$inst getName] }
    fakeram7_64x28  { lappend tags [$inst getName] }
  }
}
set data [lsort -dictionary $data]
set tags [lsort -dictionary $tags]
if {[llength $data] != 2 * [llength $tags]} {
  error "floorplan: [llength $data] data macros for [llength $tags] tag macros"
}

proc common_prefix {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}

set groups {}
foreach tag $tags {
  set ranked [lsort -integer -decreasing -index 1 [lmap name $data {list $name [common_prefix $tag $name]}]]
  set pair [lmap entry [lrange $ranked 0 1] {lindex $entry 0}]
  set data [lsearch -all -inline -not -exact $data [lindex $pair 0]]
  set data [lsearch -all -inline -not -exact $data [lindex $pair 1]]
  lappend groups [list $tag {*}[lsort -dictionary $pair]]
}

# West end for footprint, coalescer and miss table; east end for the window output.
set west_zone 40.0
set strip 19.0
# A tag macro stands one grid step below the data macros' top edge, so that two pairs of M6
# supply straps cross it. Under one pair the per-bank lookups' tag current dropped 3.53 mV at
# the tag macros, 0.504% against the lane's 0.5% (run 027).
set tag_y [expr {$data_y + $data_height - $tag_height - $macro_grid}]

proc sites_up {x} { expr {ceil($x / 0.054 - 1e-6) * 0.054} }
proc sites_down {x} { expr {floor($x / 0.054 + 1e-6) * 0.054} }
set bank_pitch [sites_up [expr {2 * $data_width + $strip}]]

# Neighbouring banks stand back to back. Their obstructions, 14 nm apart when packed to the
# site grid, break the metal spacing rule on M1 to M4, so four sites are left between them.
set bank_gap 0.216

set index 0
foreach group $groups {
  lassign $group tag left right
  set x [expr {[sites_up $west_zone] + $index * $bank_pitch}]
  set x_right [sites_down [expr {$x + $bank_pitch - $data_width - $bank_gap}]]
  set x_tag [sites_down [expr {($x + $data_width + $x_right - $tag_width) / 2}]]
  place_macro -macro_name $left -location [list $x $data_y] -orientation MY -exact
  place_macro -macro_name $tag -location [list $x_tag $tag_y] -orientation R0 -exact
  place_macro -macro_name $right -location [list $x_right $data_y] -orientation R0 -exact
  puts "bank strip $index: $left MY, $tag R0, $right R0"
  incr index
}

# ROWS AND TAPS
# Rows stop 2.16 um from a macro's side, which leaves its pin face clear, and 1.08 um from its
# south edge. Taps every 20 um keep each cell within the kit's 30 um of one.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 1.08

# PINS
# Clock at the middle of the north edge, on M5 over the macro row. West edge from south to
# north by interface; east edge for the window output. M4 and M6 take turns.
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] $height] -force_to_die_boundary

set west_ports [concat \
  scan_en [port_bits scan_in] [port_bits scan_out] rst_n invalidate idle \
  job_valid job_ready [port_bits job_data] \
  miss_valid miss_ready [port_bits miss_addr] [port_bits miss_row] [port_bits miss_column] \
  fill_valid fill_error [port_bits fill_addr] [port_bits fill_row] [port_bits fill_column] \
  [port_bits fill_data]]

# The power grid's M6 straps (pdn.tcl: pairs 0.288 um wide, 0.096 um apart, every
# $strap_pitch um from $strap_offset um above the core) run to both side edges. An M6 pin within
# reach of one has no way in for the router, so M6 pins keep 0.3 um clear of each pair.
set strap_keepouts {}
for {set strap [expr {$margin + $strap_offset}]} {$strap < $height} {set strap [expr {$strap + $strap_pitch}]} {
  lappend strap_keepouts [list [expr {$strap - 0.144 - 0.3}] [expr {$strap + 0.384 + 0.144 + 0.3}]]
}
place_edge_pins $west_ports left {M4 M6} 1.5 [expr {$height - 1.5}] [dict create M6 $strap_keepouts]

set east_ports [concat win_valid win_ready [port_bits win_data]]
place_edge_pins $east_ports right {M4 M6} 5.0 [expr {$height - 5.0}] [dict create M6 $strap_keepouts]

# SCAN FLOPS
puts "scan flops: [scan_replace scan_en]"

report_stage $build floorplan
save_stage $build floorplan
