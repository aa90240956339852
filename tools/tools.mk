# Tools of each step: gatesyn synthesizes, laypnr lays out. Recipes expand when they run, so
# this file and flow/flow.mk may be included in either order.

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD ?= build

# Runs use eight threads, pinned to eight cores.
THREADS ?= 8
CPUS ?= 7-14
PIN ?= taskset -c $(CPUS)

SYNTHESIS := $(PIN) gatesyn
LAYOUT := $(PIN) laypnr -exit

# Appends the wall time to the log and shows the log's end on a failure.
define timed
	start=$$(date +%s); $(1) > $(2) 2>&1; status=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $(2); \
	if [ $$status -ne 0 ]; then tail -30 $(2); exit $$status; fi
endef

# SYNTHESIS
# A block's sources, parameters, macros and hardened partitions come from flow/flow.mk as
# BLOCK_RTL, BLOCK_PARAMS, BLOCK_MACROS and BLOCK_BLOCKS, with the block's name in front.
$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	@mkdir -p $(@D)/stages
	@$(call timed, \
	  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(notdir $*) SYNTH_OUT=$@ SYNTH_THREADS=$(THREADS) \
	  SYNTH_MACROS='$($(notdir $*)_MACROS)' SYNTH_INCLUDE=rtl/common SYNTH_PARAMS='$($(notdir $*)_PARAMS)' \
	  SYNTH_BLOCKS='$($(notdir $*)_BLOCKS)' \
	  SYNTH_FILES='$($(notdir $*)_RTL)' SYNTH_SDC=constraints/$(notdir $*).func.sdc \
	  SYNTH_STAGES=$(@D)/stages $(SYNTHESIS) tools/synth.tcl, $(@D)/synth.log)
	@grep -E '^(cells|registers|area|worst|total|elapsed)' $(@D)/synth.log

# LAYOUT
# Each stage script reads the database of the stage before it and writes its own, with a DEF.
define layout_stage
	@$(call timed, \
	  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_BUILD=$(@D) THREADS=$(THREADS) HOOK_DIR=tools/hooks \
	  $(LAYOUT) flow/$(notdir $*)/$(1).tcl, $(@D)/$(1).log)
	@tail -12 $(@D)/$(1).log
endef

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sum
	$(call layout_stage,floorplan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.sum
	$(call layout_stage,pdn)

$(BUILD)/%/place.odb: $(BUILD)/%/place.sum
	$(call layout_stage,place)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.sum
	$(call layout_stage,cts)

$(BUILD)/%/route.odb: $(BUILD)/%/route.sum
	$(call layout_stage,route)

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.sum
	$(call layout_stage,eco)
