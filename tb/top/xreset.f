models/fakeram7_64x256.sv
models/fakeram7_64x28.sv
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
rtl/common/rfs_pkg.sv
rtl/common/rfs_clock_gate.sv
rtl/common/rfs_sync.sv
rtl/common/rfs_reset_sync.sv
rtl/common/rfs_sram_64x256.sv
rtl/common/rfs_sram_64x28.sv
rtl/common/rfs_sram_256x256.sv
rtl/common/rfs_sram_256x32.sv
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
rtl/top/rfs_apb_bridge.sv
rtl/top/rfs_dispatch.sv
rtl/top/rfs_invalidate.sv
rtl/top/rfs_job_queue.sv
rtl/top/rfs_l2.sv
rtl/top/rfs_regs.sv
rtl/top/rfs_reset_ctrl.sv
rtl/top/rfs_warp_shear.sv
rtl/top/sapajou_rfs.sv
tb/top/sapajou_rfs_xreset_tb.sv
