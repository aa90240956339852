-f tb/common/sapajou_rfs_design.f
model/rfs_ref_pkg.sv
tb/common/rfs_clock_reset.sv
tb/top/rfs_top_tb_pkg.sv
tb/top/rfs_axi_memory.sv
tb/top/rfs_window_sink.sv
tb/top/sapajou_rfs_tb.sv
