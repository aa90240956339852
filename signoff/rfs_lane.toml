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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["win_data[150]", "win_data[151]", "win_data[152]", "win_data[153]", "win_data[154]", "win_data[155]", "win_data[156]", "win_data[157]", "win_data[158]", "win_data[159]"]
reason = "a row beat carries 15 samples of 10 bits in [149:0], and the specification fixes [159:150] at 0"

[[allow]]
what = "unread_input"
names = ["fill_data"]
reason = "each 16-bit sample field carries 10 sample bits; the L1 stores those alone and the upper six bits are ignored by the specification"
