# gatesyn script for one level: gatesyn tools/synth.tcl, with the design named in the environment
set platform $::env(PLATFORM_DIR)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# SS at 0.63 V and 100 C. LVT comes first and sets the units; SLVT is its faster twin. The RVT
# sequential and buffer views only serve the wrappers' instantiated cells and the port driver.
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

# CELLS
# The placer's kit bars the xp and x1p sizes. DFFHQx4 has no scan twin, and scan flops, latches,
# falling-edge and asynchronous flops are never inferred: scan replaces rising-edge DFFHQN only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFFL* DHL* DLL* ICG* DFFASRHQN* *_R}

# The leakiest twin counts a quarter larger, so SLVT goes only where a path needs it.
set_layout_estimate -figures {leak_price 0.25}

# REGISTERS
# Registers keep their names, polarity and count, so the sign-off's register matching holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Hardened partitions stay instances; their own synthesis and layout build them.
set options [concat {*}[lmap p $::env(SYNTH_PARAMS) {list -parameter $p}]]
foreach block $::env(SYNTH_BLOCKS) {
  lappend options -blackbox $block
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant.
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
