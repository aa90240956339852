include = ["signoff/sapajou_rfs.limits.toml", "signoff/sapajou_rfs.bumps.toml", "signoff/sapajou_rfs.common.toml"]
design = "designs/sapajou_rfs.json"
patience = 3

[files]
synth = "build/sapajou_rfs/synth.v"
def = "build/sapajou_rfs/route.def"
gds = "build/sapajou_rfs/final.gds"
