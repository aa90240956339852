# EQUIVALENCE
# eqcheck proves each level's latest netlist equal to the RTL that designs/LEVEL.json lists: the
# last stage's DEF written as Verilog, or the synthesized netlist while no stage is newer. The
# top compares each lane at its pins, and the reference takes the parameters that synthesis
# takes (flow/flow.mk). Pinned cores and threads, and a wall budget in seconds.
EQUIV_CPUS ?= 0-3
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
equiv = PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) EQUIV_CPUS=$(EQUIV_CPUS) EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL=$(EQUIV_WALL) EQUIV_PARAMS='$($(1)_PARAMS)' \
  tclsh tools/equiv.tcl $(1)

.PHONY: lane-equiv top-equiv
lane-equiv: $(BUILD)/rfs_lane/synth.v
	@$(call equiv,rfs_lane)

top-equiv: $(BUILD)/sapajou_rfs/synth.v
	@$(call equiv,sapajou_rfs)
