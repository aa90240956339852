-f tb/common/sapajou_rfs_design.f
tb/common/rfs_clock_reset.sv
tb/top/sapajou_rfs_xreset_tb.sv
