$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models/fakeram7_64x256.sv
models/fakeram7_64x28.sv
rtl/common/rfs_pkg.sv
rtl/common/rfs_clock_gate.sv
rtl/common/rfs_sram_64x256.sv
rtl/common/rfs_sram_64x28.sv
rtl/lane/rfs_desc_queue.sv
rtl/lane/rfs_footprint.sv
rtl/lane/rfs_footprint_axis.sv
rtl/lane/rfs_footprint_stepper.sv
rtl/lane/rfs_l1_bank.sv
rtl/lane/rfs_lane.sv
rtl/lane/rfs_lookup_issue.sv
rtl/lane/rfs_miss_table.sv
rtl/lane/rfs_prefetch.sv
rtl/lane/rfs_window_buffer.sv
rtl/lane/rfs_window_out.sv
rtl/lane/rfs_window_track.sv
