set input floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 where rows and SRAMs are, out to the die edge so
# that the edge rows' rails reach them; a mesh on M7, M8 and M9 over the whole die. The M5
# and M6 straps stand every 3.78 um: the L2 logic at the strip's south end draws the most
# current per area, and its drop comes mostly from these layers and the rails.
#
# The bumps sit on M9, one VDD and one VSS every 50 um on each axis, VSS half a pitch from VDD
# on both. M9 straps come in pairs every 10 um, VSS on 0 um and VDD on 5 um modulo 10, so a
# strap of its own net runs under each bump. The M8 pairs start 2.5 um in, so the last pair
# ends inside the die. Offsets count to a strap's centre.
set bump_pitch 50.0
set mesh_pitch 10.0
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.78 -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.78 -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset 2.5
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
  -offset $mesh_pitch -starts_with GROUND

# The cut pitches keep the stacked vias at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRIDS
# A lane's supply pins are its M6 straps; the top's M7 straps cross them. The top's M5 and M6
# straps stop 1 um east of each lane, so that a route from a lane's east pin can drop to M4
# before the port strip's straps.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {rfs_lane} -halo {0 0 1.0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRIDS
# The L2 macros' supply pins are M4 bars; the M5 straps pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_.*}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BUMP SITES
# Each bump is a 16 um pad over the M9 straps. The sign-off's drop analysis feeds a net at
# points every 4 um along each of its M9 straps under the pad; they are written here as the
# [power] sources of the sign-off configuration.
set pad 16.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
proc m9_straps {net_name} {
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $straps
}

set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
set bumps 0
foreach net {VDD VSS} first [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set straps [m9_straps $net]
  set points {}
  for {set x $first} {$x <= $die_x - $pad / 2} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y <= $die_y - $pad / 2} {set y [expr {$y + $bump_pitch}]} {
      set found 0
      foreach strap $straps {
        lassign [lmap value $strap {expr {double($value) / $dbu}}] x0 y0 x1 y1
        if {$x1 < $x - $pad / 2 || $x0 > $x + $pad / 2} continue
        foreach step {-8 -4 0 4 8} {
          set point_y [expr {$y + $step}]
          if {$point_y >= $y0 && $point_y <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $point_y]
            set found 1
          }
        }
      }
      if {!$found} {
        error "pdn: no $net strap under the bump at ($x, $y)"
      }
      incr bumps
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $points] source points"
}
close $sources
puts "bumps: $bumps, sources in $build/power_sources.toml"

report_stage $build pdn
save_stage $build pdn
