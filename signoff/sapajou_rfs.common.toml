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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]"]
reason = "every read is one 64-byte beat at a tile address (ARLEN 0, ARSIZE 6, INCR), so the address's low six bits and the burst fields are fixed"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "m_axi_rlast", "job_data[46]", "job_data[47]", "job_data[48]", "job_data[49]", "job_data[50]", "job_data[51]", "job_data[52]", "job_data[53]", "job_data[54]", "job_data[55]", "job_data[56]", "job_data[57]", "job_data[58]", "job_data[59]", "job_data[60]", "job_data[61]", "job_data[62]", "job_data[63]"]
reason = "registers are word-aligned; the bridge captures an access in its setup phase and completes it with PREADY, so PENABLE adds nothing; every burst has one beat, so RLAST is always 1 (asserted in the RTL); job bits 63:46 are reserved and ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.request"]
reason = "the APB bridge's four-phase request and acknowledge, each through a two-flop rfs_sync into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.u_stage1", "u_reset.u_core_sync.u_stage2"]
reason = "the core reset pin, asserted at once and released on clk by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.u_stage1", "u_reset.u_apb_sync.u_stage2"]
reason = "the APB reset pin, asserted at once and released on pclk by its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.apb_write_data", "u_bridge.apb_address", "u_bridge.apb_write"]
reason = "captured on pclk before the request rises and held until the acknowledge falls; the core half loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data", "u_bridge.response_error"]
reason = "held by the core half from the acknowledge's rise until the next access; the APB half loads them on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan inputs pass straight to the lanes' chains and are read only in shift mode; in func every scan flop takes D"
