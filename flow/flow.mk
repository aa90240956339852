# Layout flow of the partition and the top. The tools' recipes are in tools/tools.mk.

BUILD ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# Runs use eight threads, pinned to eight cores.
THREADS ?= 8
CPUS ?= 7-14
PIN ?= taskset -c $(CPUS)

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
HOOKS := $(sort $(wildcard tools/hooks/*.tcl))

# PARTITION
LANE_BUILD ?= $(BUILD)/rfs_lane
rfs_lane_RTL ?= rtl/common/rfs_pkg.sv rtl/common/rfs_sram_64x256.sv rtl/common/rfs_sram_64x28.sv \
  rtl/common/rfs_clock_gate.sv rtl/common/rfs_sync.sv $(sort $(wildcard rtl/lane/*.sv))
rfs_lane_PARAMS ?= L1_BANKS=4
rfs_lane_MACROS := fakeram7_64x256 fakeram7_64x28

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-route
.PHONY: lane-early lane-check lane-image
lane-synth: $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-pdn: $(LANE_BUILD)/pdn.odb
lane-place: $(LANE_BUILD)/place.odb
lane-cts: $(LANE_BUILD)/cts.odb
lane-route: $(LANE_BUILD)/route.odb

# The early sign-off takes EARLY_JOBS jobs when that is set, else the command's own number.
lane-early: $(LANE_BUILD)/place.odb
	$(PIN) signoff run signoff/rfs_lane.toml --early $(LANE_BUILD)/place.def $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

lane-check: $(LANE_BUILD)/place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(LANE_BUILD)/place.def CHECK_BLOCK=rfs_lane \
	  $(PIN) openroad -exit -no_init flow/check_floorplan.tcl

lane-image: $(LANE_BUILD)/place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(LANE_BUILD)/place.def IMAGE_PNG=$(LANE_BUILD)/place.png \
	  QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init flow/image.tcl

# LANE GDS AND PICTURES
# The GDS rule of both levels is under GDS below, and the lane's other views are in
# flow/views.mk.
.PHONY: lane-gds lane-route-image lane-layout-image
lane-gds: $(LANE_BUILD)/final.gds
lane-route-image: $(LANE_BUILD)/route_small.png
lane-layout-image: $(LANE_BUILD)/layout.png

$(LANE_BUILD)/route_small.png: $(LANE_BUILD)/route.odb
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(LANE_BUILD)/route.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.8 \
	  QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init flow/image.tcl

# The routed lane without wires, its macros, bank strips and cell areas in colour
# (doc/images/rfs_lane_layout.png).
$(LANE_BUILD)/layout.png: $(LANE_BUILD)/route.odb flow/rfs_lane/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(LANE_BUILD)/route.def IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(PIN) openroad -gui -no_init flow/rfs_lane/image.tcl
	@test -s $@

# TOP
TOP_BUILD ?= $(BUILD)/sapajou_rfs
sapajou_rfs_RTL ?= rtl/common/rfs_pkg.sv $(filter-out rtl/common/rfs_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
sapajou_rfs_MACROS := fakeram7_256x256 fakeram7_256x32
sapajou_rfs_BLOCKS := rfs_lane

# The top's stages, its lane views and pictures are in flow/top.mk.

# GDS
# A level's routed DEF streamed to GDS with the kit's cell layouts and the layouts of the
# level's macros and partitions: LEVEL_GDS and LEVEL_LEFS name them, and LEVEL_PIN the cores.
KIT_GDS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEFS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
rfs_lane_GDS := $(KIT_GDS)
rfs_lane_LEFS := $(KIT_LEFS) $(call macro_lefs,rfs_lane)
rfs_lane_PIN = $(PIN)

$(BUILD)/%/gds.sum: $(BUILD)/%/route.odb FORCE
	@$(call stamp,$(@D)/route.def flow/gds.py $($(notdir $*)_GDS) $($(notdir $*)_LEFS))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.sum
	@$(call timed, $($(notdir $*)_PIN) klayout -b -r flow/gds.py -rd def_file=$(@D)/route.def \
	  -rd out=$(@D)/final.partial.gds -rd platform=$(PLATFORM_DIR) -rd lefs='$($(notdir $*)_LEFS)' \
	  -rd gds='$($(notdir $*)_GDS)', $(@D)/gds.log)
	@mv $(@D)/final.partial.gds $@
	@tail -2 $(@D)/gds.log

# CONTENT STAMPS
# A stage depends on the hash of its inputs, so it runs again only when one of them changes in
# content. The stamp file is rewritten only then, and make goes by its date.
stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } > $@.new && \
  { if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; }
stage_inputs = flow/$(notdir $*)/setup.tcl flow/$(notdir $*)/$(1).tcl constraints/$(notdir $*).func.sdc \
  $(FLOW_LIB) $(HOOKS)

$(BUILD)/%/synth.sum: FORCE
	@$(call stamp,$($(notdir $*)_RTL) tools/synth.tcl constraints/$(notdir $*).func.sdc,$($(notdir $*)_PARAMS))

$(BUILD)/%/floorplan.sum: $(BUILD)/%/synth.v FORCE
	@$(call stamp,$< $(call stage_inputs,floorplan))

$(BUILD)/%/pdn.sum: $(BUILD)/%/floorplan.odb FORCE
	@$(call stamp,$< $(call stage_inputs,pdn))

$(BUILD)/%/place.sum: $(BUILD)/%/pdn.odb FORCE
	@$(call stamp,$< $(call stage_inputs,place))

$(BUILD)/%/cts.sum: $(BUILD)/%/place.odb FORCE
	@$(call stamp,$< $(call stage_inputs,cts))

$(BUILD)/%/route.sum: $(BUILD)/%/cts.odb FORCE
	@$(call stamp,$< $(call stage_inputs,route))

$(BUILD)/%/eco.sum: $(BUILD)/%/route.odb FORCE
	@$(call stamp,$< $(call stage_inputs,eco))

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:
