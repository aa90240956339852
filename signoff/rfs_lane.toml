include = "signoff/rfs_lane.limits.toml"
design = "designs/rfs_lane.json"

[files]
synth = "build/rfs_lane/synth.v"
def = "build/rfs_lane/route.def"
gds = "build/rfs_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfs_lane.shift.sdc"]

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

# PORT BUDGETS
# One set for all four copies under the top; derived in the lane port budget notes.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "job_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "miss_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "fill_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "win_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "invalidate"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "idle"
modes = ["func", "shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
