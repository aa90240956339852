# Layout flow of the top level. It uses the tools' pattern rules of tools/tools.mk and the
# stamps of flow/flow.mk, so include it after both.

# The top's runs take seven threads on cores 0 to 6, apart from the partition's cores.
TOP_CPUS ?= 0-6
TOP_THREADS ?= 7
TOP_PIN := taskset -c $(TOP_CPUS)

# Private, so that a lane stage made on the top's account keeps the lane's threads and cores.
$(TOP_BUILD)/%: private THREADS := $(TOP_THREADS)
$(TOP_BUILD)/%: private SYNTHESIS := $(subst $(PIN),$(TOP_PIN),$(SYNTHESIS))
$(TOP_BUILD)/%: private LAYOUT := $(subst $(PIN),$(TOP_PIN),$(LAYOUT))

# LANE VIEWS
# The lane's abstract and its timing models at SS, TT and FF come from the lane's routed
# database. Each model is written in a session of its own corner, once with the lane's clock
# insertion (for the top's tree, its later stages and sign-off) and once on an ideal clock (for
# synthesis and placement, whose clocks are ideal too). Only the database's content is stamped,
# so the top never rebuilds the lane.
TOP_LANE_STAGE ?= route
TOP_LANE_DB = $(wildcard $(LANE_BUILD)/$(TOP_LANE_STAGE).odb)
TOP_LANE_CORNERS := SS TT FF
TOP_LANE_SLOW := $(TOP_BUILD)/lane/rfs_lane.lef $(TOP_BUILD)/lane/rfs_lane_ss_ideal.lib
TOP_LANE_VIEWS := $(TOP_LANE_SLOW) \
  $(foreach corner,ss tt ff,$(TOP_BUILD)/lane/rfs_lane_$(corner).lib) \
  $(foreach corner,tt ff,$(TOP_BUILD)/lane/rfs_lane_$(corner)_ideal.lib)

.PHONY: top-abstract top-synth top-floorplan top-pdn top-place top-cts top-route top-early top-check top-image
top-abstract: $(TOP_LANE_VIEWS)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb

# While the lane's flow rebuilds its database, the views of the last one stay.
$(TOP_BUILD)/lane/views.sum: FORCE
	@if [ -z "$(TOP_LANE_DB)" ]; then \
	  test -f $@ || { echo "no lane database under $(LANE_BUILD)"; exit 1; }; \
	  echo "no lane database under $(LANE_BUILD) now: the lane views stay as they are"; \
	else \
	  $(call stamp,$(TOP_LANE_DB) $(wildcard $(TOP_LANE_DB:.odb=.spef)) flow/sapajou_rfs/lane_views.tcl constraints/rfs_lane.func.sdc $(FLOW_LIB),$(TOP_LANE_DB)); \
	fi

$(TOP_LANE_VIEWS) &: $(TOP_BUILD)/lane/views.sum
	@for corner in $(TOP_LANE_CORNERS); do \
	  $(call timed, \
	    PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_BUILD=$(TOP_BUILD) THREADS=$(TOP_THREADS) LANE_DB=$(TOP_LANE_DB) \
	    LANE_CORNER=$$corner $(LAYOUT) flow/sapajou_rfs/lane_views.tcl, $(TOP_BUILD)/lane/views_$$corner.log); \
	  grep "^lane views" $(TOP_BUILD)/lane/views_$$corner.log; \
	done

# SYNTHESIS
# The lanes stay instances, timed by their model, so the top's own logic is built against
# the lanes' pin times. The stamp hashes the lane's views, so it waits for them.
$(TOP_BUILD)/top_synth.sum: $(TOP_LANE_SLOW) FORCE
	@$(call stamp,$(sapajou_rfs_RTL) tools/top_synth.tcl constraints/sapajou_rfs.func.sdc $(TOP_LANE_SLOW))

# $(call top_synthesis,SOURCES,INCLUDE,LOG) writes the target.
define top_synthesis
	@mkdir -p $(@D)/stages
	@$(call timed, \
	  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=sapajou_rfs SYNTH_OUT=$@ SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_MACROS='$(sapajou_rfs_MACROS)' SYNTH_INCLUDE=$(2) SYNTH_BLOCKS='$(sapajou_rfs_BLOCKS)' \
	  SYNTH_BLOCK_VIEWS='$(TOP_LANE_SLOW)' SYNTH_FILES='$(1)' \
	  SYNTH_SDC=constraints/sapajou_rfs.func.sdc SYNTH_STAGES=$(@D)/stages \
	  $(SYNTHESIS) tools/top_synth.tcl, $(3))
	@grep -E '^(cells|registers|area|worst|total|elapsed)' $(3)
endef

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/top_synth.sum $(TOP_LANE_SLOW)
	$(call top_synthesis,$(sapajou_rfs_RTL),rtl/common,$(@D)/synth.log)

# LAYOUT
# The stages run by the pattern rules. The floorplan also follows the lane's abstract, and the
# clock tree and routing its models with the lane's insertion at SS and FF, and their clock
# reports.
$(TOP_BUILD)/floorplan.odb: $(TOP_LANE_SLOW)
$(TOP_BUILD)/cts.odb $(TOP_BUILD)/route.odb: $(TOP_BUILD)/lane/rfs_lane_ss.lib $(TOP_BUILD)/lane/rfs_lane_ff.lib \
  flow/sapajou_rfs/clocks.tcl

# CHECKS AND PICTURES
top-early: $(TOP_BUILD)/place.odb
	$(TOP_PIN) signoff run signoff/sapajou_rfs.toml --early $(TOP_BUILD)/place.def $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

top-check: $(TOP_BUILD)/place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(TOP_BUILD)/place.def CHECK_BLOCK=sapajou_rfs \
	  CHECK_LEFS=$(TOP_BUILD)/lane/rfs_lane.lef $(TOP_PIN) openroad -exit -no_init flow/check_floorplan.tcl

top-image: $(TOP_BUILD)/place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(TOP_BUILD)/place.def IMAGE_PNG=$(TOP_BUILD)/place.png \
	  IMAGE_LEF=$(TOP_BUILD)/lane/rfs_lane.lef QT_QPA_PLATFORM=offscreen \
	  $(TOP_PIN) openroad -exit -no_init flow/sapajou_rfs/image.tcl

# GDS
# The routed lane's GDS stands in for the lane's abstract, so the four copies share one cell.
# The rule is in flow/flow.mk.
sapajou_rfs_GDS := $(KIT_GDS) $(LANE_BUILD)/final.gds
sapajou_rfs_LEFS := $(KIT_LEFS) $(call macro_lefs,sapajou_rfs) $(TOP_BUILD)/lane/rfs_lane.lef
sapajou_rfs_PIN = $(TOP_PIN)

.PHONY: top-gds top-route-image
top-gds: $(TOP_BUILD)/final.gds
top-route-image: $(TOP_BUILD)/route_small.png

$(TOP_BUILD)/gds.sum: $(LANE_BUILD)/final.gds

$(TOP_BUILD)/route_small.png: $(TOP_BUILD)/route.odb
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(TOP_BUILD)/route.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 \
	  IMAGE_LEF=$(TOP_BUILD)/lane/rfs_lane.lef QT_QPA_PLATFORM=offscreen \
	  $(TOP_PIN) openroad -exit -no_init flow/sapajou_rfs/image.tcl
