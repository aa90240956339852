# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take twice the cells' derate,
# and their setup and hold times the late one.
set sram_masters [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay -cell_check $sram_masters

# MODE
# Shift is off in functional mode, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# RESETS
# Both resets are asynchronous at the pins and reach only their synchronizers, which release
# on the clock. They keep a bound of one core period and no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB CROSSING
# The bridge's request and acknowledge pass two-flop synchronizers, and its address, write
# data and read data stay stable while the handshake is open. Every path between the clocks
# is one of these, bounded by one core period, with no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# The early side of every budget is zero, since the outside registers may stand at the pins.

# job input
set_input_delay {*}$core -max 475 [get_ports {job_valid job_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {job_valid job_data[*]}]
set_output_delay {*}$core -max 475 [get_ports job_ready]
set_output_delay {*}$core -min 0 [get_ports job_ready]

# window outputs
# Every beat leaves bits 159 to 150 at 0 (the header's top bits, and the field past a row's
# fifteenth sample), and the lanes' timing models give those pins no arcs, so the ports are
# declared constant.
set constant_ports {}
foreach lane {0 1 2 3} {
  for {set bit 150} {$bit < 160} {incr bit} {
    lappend constant_ports "win${lane}_data\[$bit\]"
  }
}
set_case_analysis 0 [get_ports $constant_ports]
set_output_delay {*}$core -max 380 [get_ports {win?_valid win?_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {win?_valid win?_data[*]}]
set_input_delay {*}$core -max 380 [get_ports win?_ready]
set_input_delay {*}$core -min 0 [get_ports win?_ready]

# AXI read master
set_input_delay {*}$core -max 430 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 430 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axi_*]

# APB
set_input_delay {*}$apb -max 2000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 2000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# scan ports
# Chains 0 to 19 shift on clk (16 of them through the lanes) and chain 20 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

# In functional mode scan_en holds every SE low: no flop takes its scan input, and a scan
# output only repeats the last flop of its chain, which nothing outside reads. The chains are
# timed in shift.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
