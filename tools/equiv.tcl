# eqcheck of one level's latest netlist against its RTL: tclsh tools/equiv.tcl LEVEL, from the
# repository's root, with PLATFORM_DIR and BUILD set. EQUIV_NETLIST names another netlist (.v
# or .def), EQUIV_CPUS the cores, EQUIV_THREADS the threads, EQUIV_WALL the wall budget in
# seconds, EQUIV_PARAMS the top's parameters as NAME=VALUE (those that synthesis was given).
# Exits 0 on a proof only.
package require json

set level [lindex $argv 0]
set design [json::json2dict [read [open designs/$level.json]]]
set top [dict get $design top]
set platform $::env(PLATFORM_DIR)
set cpus [expr {[info exists ::env(EQUIV_CPUS)] ? $::env(EQUIV_CPUS) : "0-3"}]
set wall [expr {[info exists ::env(EQUIV_WALL)] ? $::env(EQUIV_WALL) : 1800}]
set threads [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 4}]

# eqcheck refuses a path through a symbolic link, and build/ is one.
set build [exec realpath $::env(BUILD)]
set level_build $build/$level
set work $build/equiv/$level
file delete -force $work
file mkdir $work/in

proc fail {message} {
  puts "EQUIV FAIL $message"
  exit 1
}

proc run {args} {
  if {[catch {exec {*}$args 2>@1} output options]} {
    puts $output
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
      return [lindex [dict get $options -errorcode] 2]
    }
    return 5
  }
  return 0
}

# NETLIST
# The last stage's DEF, if the floorplan was made from the current synthesized netlist (its
# stamp holds that netlist's hash) and the stage is not older than the floorplan.
set netlist ""
if {[info exists ::env(EQUIV_NETLIST)]} {
  set netlist [file normalize $::env(EQUIV_NETLIST)]
} else {
  set synth $level_build/synth.v
  set current 0
  if {[file exists $synth] && [file exists $level_build/floorplan.sum] && [file exists $level_build/floorplan.def]} {
    set hash [lindex [exec sha256sum $synth] 0]
    set current [expr {[lindex [split [exec cat $level_build/floorplan.sum] "\n"] 0 0] eq $hash}]
  }
  foreach stage {eco route cts place floorplan} {
    set def $level_build/$stage.def
    if {![file exists $def]} continue
    if {!$current || [file mtime $def] < [file mtime $level_build/floorplan.def]} {
      puts "skipped $stage.def: not made from the current synthesized netlist"
      continue
    }
    set netlist $def
    break
  }
  if {$netlist eq "" && [file exists $synth]} {
    set netlist $synth
  }
}
if {$netlist eq "" || ![file exists $netlist]} {
  fail "$level: no netlist"
}
puts "netlist $netlist"

# Scan is stitched in layout, so a stage's DEF has chains: scan_en is held at 0 and the scan
# outputs leave the netlist.
set scan 0
if {[file extension $netlist] eq ".def"} {
  set lefs {}
  if {"rfs_lane" in [dict get $design macros]} {
    set lane_lef $level_build/lane/rfs_lane.lef
    if {![file exists $lane_lef]} {
      set lane_lef $build/rfs_lane/abstract.lef
    }
    lappend lefs $lane_lef
  }
  set env(NETLIST_DEF) $netlist
  set env(NETLIST_OUT) $work/in/net.v
  set env(NETLIST_LEFS) $lefs
  set env(NETLIST_REMOVE) scan_out
  if {[run taskset -c $cpus openroad -exit -no_init -threads $threads flow/checks/def_netlist.tcl >@ stdout]} {
    fail "$level: the DEF could not be written as Verilog"
  }
  set scan 1
} else {
  if {![catch {exec grep -q -m1 SDFH $netlist}]} {
    fail "$level: a Verilog netlist with scan flops; give the stage's DEF, whose scan outputs are removed"
  }
  file copy $netlist $work/in/net.v
}

set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
set through_synthesis [expr {$scan && [llength $clocks] > 1}]

# REFERENCE
set libs {}
foreach vt {LVT SLVT RVT} {
  lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
set boxes {}
foreach macro [dict get $design macros] {
  set lib $platform/lib/NLDM/$macro.lib
  if {[file exists $lib]} {
    lappend libs $lib
  } else {
    lappend boxes --blackbox $macro
  }
}
set ref_options [concat {*}[lmap lib $libs {list --lib $lib}]]
lappend ref_options {*}$boxes
if {[info exists ::env(EQUIV_PARAMS)]} {
  foreach param $::env(EQUIV_PARAMS) {
    lappend ref_options -G $param
  }
  puts "reference parameters: [expr {[llength $::env(EQUIV_PARAMS)] ? $::env(EQUIV_PARAMS) : {defaults}}]"
}
if {$scan && !$through_synthesis} {
  lappend ref_options --remove-port scan_out
}
set status [run taskset -c $cpus gatesyn ref --top $top {*}$ref_options --threads $threads \
  --findings $work/in/ref.findings -o $work/in/ref.v {*}[dict get $design files] >@ stdout]
if {$status} {
  fail "$level: gatesyn ref exit $status"
}

# JOBS
# With several clocks a stage's DEF is proven in two jobs: the synthesized netlist against the
# RTL with free registers, then the DEF's netlist against the synthesized one register by
# register. A single job from the RTL found no relation between the registers through the top's
# layout repairs. With one clock the control rule is on, and in the second job it would take the
# scan chains' links for readers that the synthesized netlist lacks, so one job is run.

proc write_job {name golden candidate mode options} {
  global work top libs clocks wall threads
  set job [open $work/$name.yaml w]
  puts $job "input_paths:"
  puts $job "  - \['in/$golden', 'in/ref.v.boxes'\]"
  puts $job "  - \['in/$candidate', 'in/ref.v.boxes'\]"
  puts $job "verilog_design1_top: '$top'"
  puts $job "verilog_design2_top: '$top'"
  puts $job "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
  puts $job "mode: $mode"
  puts $job "clock: \[[join [lmap clock $clocks {format '%s' $clock}] {, }]\]"
  if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
  }
  foreach line $options {
    puts $job $line
  }
  puts $job "threads: $threads"
  puts $job "budget_wall_s: $wall"
  puts $job "report_json: '$name.json'"
  puts $job "log_file: '$name.log'"
  close $job
}

set hints {}
if {[file isdirectory $level_build/stages]} {
  set hints [list "hints: \['$level_build/stages'\]"]
}
set steps {}
if {$through_synthesis} {
  set synth $level_build/synth.v
  if {![file exists $synth]} {
    fail "$level: a stage's DEF is proven through the synthesized netlist, and there is none"
  }
  file copy $synth $work/in/synth.v

  # The synthesized netlist's scan outputs become a wire, as in the DEF's netlist.
  set file [open $synth]
  set text [read $file]
  close $file
  set header_end [string first ");" $text]
  set header [string range $text 0 $header_end]
  # The port may stand anywhere in the list: last in synthesis's netlist, in name order in
  # one that the ECO wrote.
  set found [regsub {([(,])\s*scan_out\s*,} $header {\1} header]
  if {!$found} {
    set found [regsub {,\s*scan_out\s*\)$} $header ")" header]
  }
  set text $header[string range $text [expr {$header_end + 1}] end]
  incr found [regsub -line {^(\s*)output (\[[0-9:]+\] )?scan_out;$} $text {\1wire \2scan_out;} text]
  if {$found != 2} {
    fail "$level: no scan_out port to take off the synthesized netlist"
  }
  set file [open $work/in/synth_unscanned.v w]
  puts -nonewline $file $text
  close $file

  write_job synthesis ref.v synth.v replace [list "golden_x: free" "coarse_cells: true" {*}$hints]
  write_job layout synth_unscanned.v net.v strict [list "constants: {scan_en: 0}"]
  set steps {synthesis layout}
} else {
  set options [list "golden_x: free" "coarse_cells: true" {*}$hints]
  if {$scan} {
    lappend options "constants: {scan_en: 0}"
  }
  write_job netlist ref.v net.v replace $options
  set steps {netlist}
}

# PROOF
cd $work
foreach step $steps {
  set start [clock seconds]
  set status [run timeout [expr {$wall + 300}] taskset -c $cpus eqcheck --config $step.yaml > $work/$step.out]
  set elapsed [expr {[clock seconds] - $start}]
  set verdict "no verdict"
  if {![catch {exec grep -h Verdict: $work/$step.out} lines]} {
    set verdict [lindex [split $lines "\n"] end]
    regsub {^.*Verdict: } $verdict {} verdict
  }
  puts "$step: $verdict"
  if {$status} {
    fail "$level: eqcheck exit $status in step $step after $elapsed s ($work/$step.out)"
  }
  puts "$step: proven in $elapsed s"
}
puts "EQUIV PASS $level: [file tail $netlist] equals the RTL"
