# VIEWS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fakeram7_*.lef]] {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(SCAN_LEFS)] ? $::env(SCAN_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# NET NAMES
# A net that was cut from a port can keep the port's name, and the netlist would then join
# it to the port again. It is renamed before the netlist is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set term [$block findBTerm $name]
  if {$term eq "NULL" || [$term getNet] eq $net} {
    continue
  }
  set suffix 0
  while {[$block findNet "${name}_cut$suffix"] ne "NULL"} {
    incr suffix
  }
  $net rename "${name}_cut$suffix"
  puts "renamed net $name, which no longer reaches its port, to ${name}_cut$suffix"
  incr renamed
}
puts "nets renamed: $renamed"

write_verilog $::env(SCAN_NETLIST)

# MACRO STUBS
# SRAMs take no part in shifting, so they are empty modules with their pins. Hardened blocks
# get none, since their own netlists stand in for them.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    dict set masters [$master getName] $master
  }
}
set out [open $::env(SCAN_STUBS) w]
dict for {name master} $masters {
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $pin -> pin bit
    if {![dict exists $widths $pin] || [dict get $widths $pin] < $bit} {
      dict set widths $pin $bit
    }
    dict set directions $pin [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  }
  puts $out "module $name ([join [dict keys $widths] {, }]);"
  dict for {pin msb} $widths {
    set range [expr {$msb >= 0 ? " \[$msb:0\]" : ""}]
    puts $out "  [dict get $directions $pin]$range $pin;"
  }
  puts $out "endmodule\n"
}
close $out
