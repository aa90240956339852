-f tb/common/rfs_lane_design.f
model/rfs_ref_pkg.sv
tb/lane/rfs_lane_tb_pkg.sv
tb/lane/rfs_lane_l2.sv
tb/lane/rfs_lane_tb.sv
