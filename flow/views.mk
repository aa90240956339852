# HAND-OFF VIEWS
# Both levels' views, a folder each under $(VIEWS): GDS, abstract, netlist, a timing model and
# parasitics for each corner, and the constraints of each mode. Every session reads one corner
# and one mode of the routed database. A model session writes its corner's timing model, and at
# SS the abstract and the netlist; a constraints session writes its corner's SDC of one mode,
# with the port budgets as numbers at that corner. The kit has one set of extraction rules, so
# each corner's parasitics are the route stage's own extraction, linked and not extracted again.
# A session only reads and times, so VIEW_THREADS (the layout's THREADS unless set) may be
# fewer.
VIEWS ?= $(BUILD)/views
VIEW_LEVELS := rfs_lane sapajou_rfs
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_THREADS ?= $(THREADS)
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib \
  _$(corner).spef $(foreach mode,$(VIEW_MODES),_$(corner).$(mode).sdc)))

.PHONY: views lane-views top-views
views: lane-views top-views
lane-views: $(call view_files,rfs_lane)
top-views: $(call view_files,sapajou_rfs)

# The top's sessions also read the lane models that the top was laid out with.
view_build.rfs_lane := $(LANE_BUILD)
view_build.sapajou_rfs := $(TOP_BUILD)
view_inputs.rfs_lane :=
view_inputs.sapajou_rfs := $(TOP_BUILD)/lane/rfs_lane.lef \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/lane/rfs_lane_$(corner).lib)

# A session of a level: corner, mode, 1 for a model session, and its log's name.
define view_session
	@$(call timed, \
	  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LEVEL=$(1) BLOCK_BUILD=$(view_build.$(1)) VIEW_DIR=$(VIEWS)/$(1) THREADS=$(VIEW_THREADS) \
	  VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_MODEL=$(4) $(LAYOUT) flow/views.tcl, $(VIEWS)/$(1)/logs/$(5).log)
	@grep -E ' views at | hand-off constraints at ' $(VIEWS)/$(1)/logs/$(5).log
endef

define level_views
$(VIEWS)/$(1)/logs/%.sum: $(view_build.$(1))/route.odb $(view_inputs.$(1)) FORCE
	@$$(call stamp,$(view_build.$(1))/route.odb $(view_build.$(1))/route.spef flow/views.tcl \
	  $(foreach mode,$(VIEW_MODES),constraints/$(1).$(mode).sdc) $(FLOW_LIB) $(view_inputs.$(1)),$$*)

$(VIEWS)/$(1)/$(1)_ss.lib $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v &: $(VIEWS)/$(1)/logs/ss_model.sum
	$$(call view_session,$(1),ss,func,1,ss_model)

$(VIEWS)/$(1)/$(1)_%.lib: $(VIEWS)/$(1)/logs/%_model.sum
	$$(call view_session,$(1),$$*,func,1,$$*_model)

$(VIEWS)/$(1)/$(1)_%.sdc: $(VIEWS)/$(1)/logs/%.sum
	$$(call view_session,$(1),$$(basename $$*),$$(subst .,,$$(suffix $$*)),0,$$*)

$(view_build.$(1))/route.spef: $(view_build.$(1))/route.odb

$(VIEWS)/$(1)/$(1)_%.spef: $(view_build.$(1))/route.spef
	@mkdir -p $$(@D)
	ln -f $$< $$@

$(VIEWS)/$(1)/$(1).gds: $(view_build.$(1))/final.gds
	@mkdir -p $$(@D)
	ln -f $$< $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

# INTEGRATION TABLES
# The top's floorplan (outline, partitions, channels, SRAMs, port groups) and the lane's pin
# order, as tables for doc/integration.rst, from the top's floorplan database and the lane
# abstract that it was laid out with.
.PHONY: integration-tables
integration-tables: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/lane/rfs_lane.lef
	PLATFORM_DIR=$(PLATFORM_DIR) TABLE_TOP_DB=$(TOP_BUILD)/floorplan.odb TABLE_LANE_LEF=$(TOP_BUILD)/lane/rfs_lane.lef \
	  TABLE_DIR=doc/generated $(LAYOUT) flow/integration_tables.tcl > $(TOP_BUILD)/integration_tables.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/integration_tables.log; exit 1; }
	@grep '^integration tables' $(TOP_BUILD)/integration_tables.log
