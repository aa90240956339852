-f tb/common/rfs_lane_design.f
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
rtl/common/rfs_sync.sv
rtl/common/rfs_reset_sync.sv
rtl/common/rfs_sram_256x256.sv
rtl/common/rfs_sram_256x32.sv
rtl/top/rfs_apb_bridge.sv
rtl/top/rfs_dispatch.sv
rtl/top/rfs_invalidate.sv
rtl/top/rfs_job_queue.sv
rtl/top/rfs_l2.sv
rtl/top/rfs_regs.sv
rtl/top/rfs_reset_ctrl.sv
rtl/top/rfs_warp_shear.sv
rtl/top/sapajou_rfs.sv
