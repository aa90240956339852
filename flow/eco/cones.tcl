source [file join [file dirname [info script]] splice.tcl]
source [file join [file dirname [file dirname [info script]]] lib kit.tcl]
source [file join [file dirname [info script]] change.tcl]
set platform $::env(PLATFORM_DIR)

# FROZEN REGISTERS
# Read from the frozen netlist's text, as escaped identifiers become database names.
proc netlist_registers {file} {
  set in [open $file]
  set known [dict create]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s+(DFF|SDF|DHL|DLL)\S+\s+\\?(\S+)\s+\($} $line -> kind name]} {
      dict set known [register_base [string map {[ \\[ ] \\]} $name]] 1
    }
  }
  close $in
  return $known
}
set known [netlist_registers $::env(ECO_FROZEN)]
puts "frozen netlist $::env(ECO_FROZEN): [dict size $known] registers"

# PATCHED NETLIST
read_kit $platform SS {L SL R} {fakeram7_256x256 fakeram7_256x32}
read_lef $::env(ECO_LANE_LEF)
read_verilog $::env(ECO_PATCHED)
link_design sapajou_rfs
lassign [cone_export $eco_added $eco_changed $known $::env(ECO_CONES)] added changed cells leaves
puts "patched netlist $::env(ECO_PATCHED): $added registers added, $changed changed"
puts "cones: $cells gates, $leaves leaf nets"
