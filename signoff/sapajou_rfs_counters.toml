include = ["signoff/sapajou_rfs.limits.toml", "signoff/sapajou_rfs.bumps.toml", "signoff/sapajou_rfs.common.toml"]
design = "designs/sapajou_rfs_counters.json"
patience = 3

[files]
synth = "build/sapajou_rfs_counters/synth.v"
def = "build/sapajou_rfs_counters/route.def"
gds = "build/sapajou_rfs_counters/final.gds"

# RELEASE 1.0 AS THE START
[frozen]
start = "build/sapajou_rfs/route.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO TARGETS
[[goal]]
figure = "cells_added"             # 132 registers, the counters' logic and the read multiplexer copied from the patched netlist, and repair
max = 3000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"           # every net with a new or lost pin
max = 6000
