# Writes the Verilog netlist of a stage's DEF for the equivalence check. NETLIST_DEF names the
# DEF, NETLIST_OUT the Verilog, NETLIST_LEFS the LEFs beyond the kit's, and NETLIST_REMOVE the
# output ports that become internal wires (scan outputs). Physical cells are left out.
set platform $::env(PLATFORM_DIR)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram7_256x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# NET NAMES
# A net may carry a port bit's name without reaching that port (a constant net that synthesis
# named after a tied output). In Verilog it would then join the port, so it is renamed.
set renamed 0
foreach net [$block getNets] {
  set term [$block findBTerm [$net getName]]
  if {$term ne "NULL" && [$term getNet] ne $net} {
    $net rename "[$net getName]_inside"
    incr renamed
  }
}
puts "nets renamed off port names: $renamed"

set scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan
  }
}
puts "scan flops: $scan"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

# PORTS
# A removed output stays as a wire, so the cells on its net keep their connections.
set file [open $::env(NETLIST_OUT)]
set lines [split [read $file] "\n"]
close $file
set kept {}
foreach line $lines {
  foreach port $::env(NETLIST_REMOVE) {
    if {[string trim $line] eq "$port,"} {
      set line ""
    } elseif {[string trim $line] eq "$port);"} {
      lset kept end "[string trimright [lindex $kept end] ,]);"
      set line ""
    } elseif {[regexp {^ output (\[[0-9:]+\] )?(\S+);$} $line -> range name] && $name eq $port} {
      set line " wire $range$name;"
    }
  }
  if {$line ne ""} {
    lappend kept $line
  }
}
set file [open $::env(NETLIST_OUT) w]
puts -nonewline $file [join $kept "\n"]
close $file
