set input floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M6 every $strap_pitch um (14 rows; setup.tcl)
# and on M5 twice as often. The M6 straps run to the die edge and are the partition's supply
# pins. The rails are 18 nm wide (28 ohm/um on M1 and M2 together), so the M5 pitch sets how
# far a cell sits from its strap. The short rows of the bank strips begin and end up to 2.8 um
# from a strap at a 3.78 um pitch, and their end cells dropped 3.57 mV, 0.51% (run 015).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] \
  -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The SRAMs' supply pins are M4 bars across the macro. A macro's current enters at its bars, so
# the M5 straps over it come every 0.96 um with vias onto every bar and up to each M6 strap
# that crosses it. On the core's straps alone a tag macro (6 um tall, crossed by one M6 pair)
# dropped 14.8 mV through two M5-M6 vias (run 012).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_.*}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.36 -pitch 0.96 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

report_stage $build pdn
save_stage $build pdn
