# tclsh flow/eco/frozen_except.tcl REMOVED_LIST OUT
# The ECO's exceptions to release 1.0's frozen placement and clock tree, for its sign-off
# configuration: the dead gates that the splice removed, one name a line in REMOVED_LIST, and
# the new registers, which hang on the tree's existing leaves.
source [file join [file dirname [info script]] change.tcl]
lassign $argv removed_list out_file

set in [open $removed_list]
set removed [lsort [split [string trim [read $in]] \n]]
close $in

set names {}
# A register's name carries the cell kind that synthesis appends ($_SDFF_PP0_ and the like).
foreach pattern $eco_added {
  set pattern [string map {\\ ""} $pattern]
  lappend names [expr {[string match *\\* $pattern] ? $pattern : "$pattern*"}]
}
foreach name $removed {
  lappend names [string map {\\ ""} $name]
}

set out [open $out_file w]
puts $out "# Written by flow/eco/frozen_except.tcl (make eco-except) from the ECO stage's list of the"
puts $out "# gates it removed; made again whenever that list changes."
puts $out {[frozen]}
puts $out "except = \["
foreach name $names {
  puts $out "  \"$name\","
}
puts $out "\]"
puts $out "reason = \"[llength $eco_added] patterns of the new registers, which the ECO hangs on existing leaves of\
the clock tree, and the [llength $removed] gates of release 1.0 that drove only the old inputs of the APB\
response registers (the read multiplexer) and were removed as dead\""
close $out
puts "frozen exceptions: [llength $eco_added] register patterns and [llength $removed] removed gates in $out_file"
