set input synth.v
source [file join [file dirname [info script]] setup.tcl]

# OUTLINE
# Four lane outlines in one column along the east edge with three channels between them, the
# top column west of them and the port strip east of them. Lane origins lie on a 0.192 um
# grid, the common pitch of M4 and M6, so that every copy, mirrored or not, keeps its edge
# pins on the tracks; the channels come to 11.904 um. The core is a whole number of rows high,
# and the die one row more, so that no supply rail lies on the north edge.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lane_master [$db findMaster rfs_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set pin_pitch 0.192
set channel [expr {floor(12.0 / $pin_pitch) * $pin_pitch}]
set lane_pitch [expr {ceil(($lane_height + $channel) / $pin_pitch - 1e-6) * $pin_pitch}]
set column 192.0
set strip 5.992
set row 0.27
set width [expr {$column + $lane_width + $strip}]
set core_height [expr {ceil((3 * $lane_pitch + $lane_height) / $row - 1e-6) * $row}]
set height [expr {$core_height + $row}]
puts [format "die %.3f x %.3f um, lanes %.3f x %.3f um at a pitch of %.3f um" \
  $width $height $lane_width $lane_height $lane_pitch]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $core_height]
make_kit_tracks
set_top_layers

# LANES
# Lane 0 at the south edge. Lanes 0 and 2 are R0 and lanes 1 and 3 MX, so that lanes 0 and 1
# face each other across channel A with their north edges and clock pins, as do lanes 2 and 3
# across channel C.
set block [ord::get_db_block]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfs_lane"} continue
  $inst getName
}]]
set index 0
foreach lane $lanes {
  set y [expr {$index * $lane_pitch}]
  place_macro -macro_name $lane -location [list $column $y] -orientation [expr {$index % 2 ? "MX" : "R0"}] -exact
  incr index
}

# L2 MACROS
# Two columns of four data macros facing the L2 strip, way w in row w: the west column MY
# with pins east, the east column R0 with pins west. The east column ends 20 um short of the
# lanes, which leaves a channel of cells in front of their west pins (15 um left 10 gcells
# over capacity there after repair, run 011). Macro origins stand
# 0.012 um above a 2.16 um grid, which puts their M4 pins on tracks and their edges on rows.
# The south end keeps 80 um for the clock entry, APB, registers, job input, setup and
# dispatch; the north end keeps the rest, about 44 um, for the AXI interface.
set data_master [$db findMaster fakeram7_256x256]
set tag_master [$db findMaster fakeram7_256x32]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set macro_grid 2.16
set pin_channel 20.0
set south_end [expr {37 * $macro_grid + 0.012}]
set east_x [expr {$column - $pin_channel - $data_width}]

# Ways stand one macro grid step apart. Abutted, a wire to the pin next to the seam came within
# spacing of the neighbouring macro (run 016).
set way_pitch [expr {$data_height + $macro_grid}]

# Way w's tags are the macro of g_tag[w], its lines the data pair g_data[2w] (bits 255:0,
# west) and g_data[2w+1] (bits 511:256, east).
proc l2_macro {kind index} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string first "u_l2.g_${kind}\[$index\]." [string map {\\ {}} [$inst getName]]] == 0} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: [llength $matches] macros for u_l2 g_${kind}\[$index\]"
  }
  return [lindex $matches 0]
}

for {set way 0} {$way < 4} {incr way} {
  set west [l2_macro data [expr {2 * $way}]]
  set east [l2_macro data [expr {2 * $way + 1}]]
  set y [expr {$south_end + $way * $way_pitch}]
  place_macro -macro_name $west -location [list 0 $y] -orientation MY -exact
  place_macro -macro_name $east -location [list $east_x $y] -orientation R0 -exact
  puts "way $way: $west MY, $east R0"
}

# The tag macros stand at the strip middle in two columns facing a 16 um gap that holds the
# tag compare and the hit register: ways 0 and 2 on the west (MY), ways 1 and 3 on the east
# (R0), centred on the boundary between the rows of ways 1 and 2.
set strip_middle [expr {($data_width + $east_x) / 2}]
set tag_gap 16.0
set tag_x(west) [expr {round(($strip_middle - $tag_gap / 2 - $tag_width) / 0.054) * 0.054}]
set tag_x(east) [expr {round(($strip_middle + $tag_gap / 2) / 0.054) * 0.054}]
set tag_y(low) [expr {$south_end + 2 * $way_pitch - $macro_grid - $tag_height - $macro_grid / 2}]
set tag_y(low) [expr {floor(($tag_y(low) - 0.012) / 0.048) * 0.048 + 0.012}]
set tag_y(high) [expr {$tag_y(low) + ceil(($tag_height + $macro_grid) / 0.048) * 0.048}]
foreach way {0 1 2 3} side {west east west east} level {low low high high} {
  set tag [l2_macro tag $way]
  place_macro -macro_name $tag -location [list $tag_x($side) $tag_y($level)] \
    -orientation [expr {$side eq "west" ? "MY" : "R0"}] -exact
  puts "tag $way: $tag [expr {$side eq "west" ? "MY" : "R0"}]"
}

# ROWS AND TAPS
# Rows stop 2.16 um from a macro's side, which leaves its pin face clear, and 1.08 um from
# its ends. Taps every 20 um keep each cell within the kit's 30 um of one.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 1.08

# PINS
# The clock enters at the south-west corner. The west edge carries resets, scan and the job
# input in the south end, then the APB clock and port; the north edge carries AXI over the top
# column. M4 and M6 take turns on the west edge, M5 and M7 on the north edge.
place_pin -pin_name clk -layer M6 -location {0 1.0} -force_to_die_boundary

set west_ports [concat \
  rst_n scan_en [port_bits scan_in] [port_bits scan_out] \
  job_valid job_ready [port_bits job_data] \
  presetn pclk apb_psel apb_penable apb_pwrite [port_bits apb_paddr] [port_bits apb_pwdata] \
  [port_bits apb_prdata] apb_pready apb_pslverr]
place_edge_pins $west_ports left {M4 M6} 2.0 [expr {$south_end - 2.0}]

set north_ports [concat \
  m_axi_arvalid m_axi_arready [port_bits m_axi_araddr] [port_bits m_axi_arid] \
  [port_bits m_axi_arlen] [port_bits m_axi_arsize] [port_bits m_axi_arburst] \
  m_axi_rvalid m_axi_rready m_axi_rlast [port_bits m_axi_rresp] [port_bits m_axi_rid] \
  [port_bits m_axi_rdata]]
place_edge_pins $north_ports top {M5 M7} 2.0 [expr {$column - 2.0}]

# Each window port stands at the height of its lane's pin, straight across the port strip, on
# M4. The strip's M6 supply straps do not line up with the lane's pins, and M6 ports at the
# heights of M6 lane pins left 55 shorts and spacing faults at the straps' ends (run 016).
set index 0
foreach lane $lanes {
  foreach iterm [[$block findInst $lane] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match win_* $pin]} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name "win${index}_[string range $pin 4 end]" -layer M4 \
      -location [list $width $y] -force_to_die_boundary
  }
  incr index
}

# SCAN FLOPS
puts "scan flops: [scan_replace scan_en]"

report_stage $build floorplan
save_stage $build floorplan
