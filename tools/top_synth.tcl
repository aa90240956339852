# gatesyn script for the top level: gatesyn tools/top_synth.tcl, with the design named in the
# environment. As tools/synth.tcl, but each hardened block is read as a cell of its own
# timing model and abstract, so the top's paths to and from the lanes are timed.
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# SS at 0.63 V and 100 C; LVT first sets the units. The RVT sequential and buffer views
# serve the wrappers' cells and the port driver.
set lib $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [glob $lib/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach view $::env(SYNTH_BLOCK_VIEWS) {
  switch [file extension $view] {
    .lib { read_liberty $view }
    .lef { read_lef $view }
  }
}

# CELLS
# Scan flops, latches, falling-edge and asynchronous flops are never inferred, and DFFHQx4
# has no scan twin: the scan step swaps rising-edge DFFHQN only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFFL* DHL* DLL* ICG* DFFASRHQN* *_R}
set_layout_estimate -figures {leak_price 0.25}

# REGISTERS
# Names, polarity and count stay, for the sign-off's register matching.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options {}
foreach block $::env(SYNTH_BLOCKS) {
  lappend options -blackbox $block
}
read_rtl -top $::env(SYNTH_TOP) -include $::env(SYNTH_INCLUDE) {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $gates
puts "clock gates held: [llength $gates]"

# BUILD
synthesize -effort medium -stages $::env(SYNTH_STAGES)
report_results
report_results > $out.results.txt
report_cell_usage > $out.cells.txt
report_estimate > $out.estimate.txt
report_checks -path_count 20 > $out.paths.txt
write_netlist $out
