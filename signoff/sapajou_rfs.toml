include = ["signoff/sapajou_rfs.limits.toml", "signoff/sapajou_rfs.bumps.toml"]
design = "designs/sapajou_rfs.json"

[files]
synth = "build/sapajou_rfs/synth.v"
def = "build/sapajou_rfs/route.def"
gds = "build/sapajou_rfs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sapajou_rfs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sapajou_rfs.shift.sdc"]

[[macro]]
name = "rfs_lane"
lef = "build/sapajou_rfs/lane/rfs_lane.lef"
gds = "build/rfs_lane/final.gds"
lib = { slow = "build/sapajou_rfs/lane/rfs_lane_ss.lib", typical = "build/sapajou_rfs/lane/rfs_lane_tt.lib", fast = "build/sapajou_rfs/lane/rfs_lane_ff.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[timing.port]]
name = "job_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "win*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
