rtl/common/rfs_pkg.sv
rtl/common/rfs_reset_sync.sv
rtl/common/rfs_sync.sv
rtl/common/rfs_clock_gate.sv
rtl/common/rfs_sram_64x256.sv
rtl/common/rfs_sram_64x28.sv
rtl/common/rfs_sram_256x256.sv
rtl/common/rfs_sram_256x32.sv
models/fakeram7_64x256.sv
models/fakeram7_64x28.sv
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
model/rfs_ref_pkg.sv
tb/top/rfs_top_tb_pkg.sv
tb/top/rfs_axi_memory.sv
tb/top/rfs_window_sink.sv
tb/top/sapajou_rfs_tb.sv
