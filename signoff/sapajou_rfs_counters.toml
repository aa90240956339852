include = ["signoff/sapajou_rfs.limits.toml", "signoff/sapajou_rfs.bumps.toml", "signoff/sapajou_rfs.common.toml",
  "signoff/sapajou_rfs_counters.except.toml"]
design = "designs/sapajou_rfs_counters.json"
patience = 3

[files]
synth = "build/sapajou_rfs_counters/synth.v"
def = "build/sapajou_rfs_counters/route.def"
gds = "build/sapajou_rfs_counters/final.gds"

# RELEASE 1.0 AS THE START
# The exceptions (new registers on the tree, dead gates removed) are in the included list that
# make eco-except writes.
[frozen]
start = "build/sapajou_rfs/route.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO TARGETS
[[goal]]
figure = "cells_added"             # 160 registers, the counters' logic and the read multiplexer copied from the patched netlist, and repair
max = 3500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"           # nets with a new or lost pin and those the router moved aside, a sixth of the top's 76,000
max = 12000
