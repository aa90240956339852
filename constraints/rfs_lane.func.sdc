# CLOCK
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take twice the cells' derate,
# and their setup and hold times the late one.
set sram_masters [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay -cell_check $sram_masters

# MODE
# Shift is off in functional mode, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The early side of every budget is zero, since the top's registers may stand at the pins.

# reset and invalidate
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 400 [get_ports invalidate]
set_input_delay {*}$outside -min 0 [get_ports invalidate]
set_output_delay {*}$outside -max 400 [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# job input
set_input_delay {*}$outside -max 450 [get_ports {job_valid job_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {job_valid job_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports job_ready]
set_output_delay {*}$outside -min 0 [get_ports job_ready]

# miss port
set_output_delay {*}$outside -max 400 [get_ports {miss_valid miss_addr[*] miss_row[*] miss_column[*]}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_addr[*] miss_row[*] miss_column[*]}]
set_input_delay {*}$outside -max 450 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# fill bus
set_input_delay {*}$outside -max 400 [get_ports {fill_valid fill_addr[*] fill_row[*] fill_column[*] fill_data[*] fill_error}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_addr[*] fill_row[*] fill_column[*] fill_data[*] fill_error}]

# window output
set_output_delay {*}$outside -max 440 [get_ports {win_valid win_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {win_valid win_data[*]}]
set_input_delay {*}$outside -max 440 [get_ports win_ready]
set_input_delay {*}$outside -min 0 [get_ports win_ready]

# scan ports
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
