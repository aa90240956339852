# OWN TARGET CHECKS
# The targets that the sign-off command does not measure. Each check prints its FIGURE line
# and exits 1 on a miss or when it has nothing to read. Four pinned cores.
CHECK_CPUS ?= 0-3
CHECK_PIN ?= taskset -c $(CHECK_CPUS)
CHECK_BUILD ?= $(BUILD)/checks

# The latest DEF, or else the netlist, in a level's folder. The top's folder is the one that
# the own checks read (TOP_CHECK_BUILD of the Makefile), the lane's is its build folder.
latest_layout = $(or $(firstword $(wildcard $(addprefix $(1)/,eco.def route.def cts.def place.def synth.v))),$(1)/synth.v)

.PHONY: vt-share lane-utilization clock-tree

# SLVT share of the top and its four lanes, from each level's latest DEF or netlist.
VT_TOP_LAYOUT ?= $(call latest_layout,$(TOP_CHECK_BUILD))
VT_LANE_LAYOUT ?= $(call latest_layout,$(LANE_BUILD))
vt-share:
	@$(call check_inputs,VT SHARE,$(VT_TOP_LAYOUT) $(VT_LANE_LAYOUT))
	$(CHECK_PIN) tclsh flow/checks/vt_share.tcl $(VT_TOP_LAYOUT) $(VT_LANE_LAYOUT):4

# Utilization of the routed lane; UTIL_DEF may name another stage's DEF.
UTIL_DEF ?= $(firstword $(wildcard $(BUILD)/rfs_lane/eco.def $(BUILD)/rfs_lane/route.def))
lane-utilization:
	@if [ -z "$(UTIL_DEF)" ]; then echo "UTILIZATION FAIL: no routed lane DEF"; exit 1; fi
	@$(call check_inputs,UTILIZATION,$(UTIL_DEF))
	@PLATFORM_DIR=$(PLATFORM_DIR) UTIL_DEF=$(UTIL_DEF) $(CHECK_PIN) openroad -exit -no_init -threads 4 \
	  flow/checks/utilization.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# Registers of the top that take a reset synchronizer's output as data, from the top's RTL
# files (designs/sapajou_rfs.json) under RESET_DATA_SOURCE, which may name an exported older tree.
RESET_DATA_SOURCE ?= $(TOP_CHECK_SOURCE)
reset_data_files = $(patsubst ./%,%,$(addprefix $(RESET_DATA_SOURCE)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("designs/sapajou_rfs.json"))["files"]))')))
.PHONY: reset-data
reset-data:
	@mkdir -p $(CHECK_BUILD)/reset_data
	@$(call check_inputs,RESET DATA,designs/sapajou_rfs.json $(reset_data_files))
	@PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PIN) python3 flow/checks/reset_data.py designs/sapajou_rfs.json \
	  $(RESET_DATA_SOURCE) $(CHECK_BUILD)/reset_data | tee $(CHECK_BUILD)/reset_data/report.txt; \
	  exit $${PIPESTATUS[0]}

# Flat insertion delay and skew from the sign-off's final netlists and slow parasitics of both
# levels. A level without a final netlist is written from the latest DEF in its folder, and
# without parasitics the check fails. The top's come from the sign-off folder and the build
# folder that the own checks read (TOP_CHECK_SIGNOFF and TOP_CHECK_BUILD).
TREE_LANE_NETLIST ?= $(BUILD)/signoff/rfs_lane/layout/final.v
TREE_TOP_NETLIST ?= $(TOP_CHECK_SIGNOFF)/layout/final.v
TREE_LANE_SPEF ?= $(firstword $(wildcard $(BUILD)/signoff/rfs_lane/parasitics/slow*.spef))
TREE_TOP_SPEF ?= $(firstword $(wildcard $(TOP_CHECK_SIGNOFF)/parasitics/slow*.spef))
tree_netlist = $(if $(wildcard $(1)),$(1),$(CHECK_BUILD)/clock_tree/$(2).v)
tree_lefs.sapajou_rfs = $(firstword $(wildcard $(BUILD)/sapajou_rfs/lane/rfs_lane.lef $(BUILD)/rfs_lane/abstract.lef))
tree_build.rfs_lane = $(BUILD)/rfs_lane
tree_build.sapajou_rfs = $(TOP_CHECK_BUILD)
clock-tree:
	@mkdir -p $(CHECK_BUILD)/clock_tree
	@$(if $(TREE_LANE_SPEF),,echo "CLOCK TREE FAIL: no slow parasitics in $(BUILD)/signoff/rfs_lane/parasitics"; exit 1)
	@$(if $(TREE_TOP_SPEF),,echo "CLOCK TREE FAIL: no slow parasitics in $(TOP_CHECK_SIGNOFF)/parasitics"; exit 1)
	@for level in rfs_lane sapajou_rfs; do \
	  netlist=$$( [ $$level = rfs_lane ] && echo $(TREE_LANE_NETLIST) || echo $(TREE_TOP_NETLIST) ); \
	  [ -f $$netlist ] && { echo "reads $$netlist"; continue; }; \
	  folder=$$( [ $$level = rfs_lane ] && echo $(tree_build.rfs_lane) || echo $(tree_build.sapajou_rfs) ); \
	  def=$$(ls $$folder/eco.def $$folder/route.def $$folder/cts.def $$folder/place.def 2>/dev/null | head -1); \
	  if [ -z "$$def" ]; then echo "CLOCK TREE FAIL: no $$netlist and no DEF in $$folder"; exit 1; fi; \
	  echo "reads $$def"; \
	  [ $$level = rfs_lane ] || { $(call check_inputs,CLOCK TREE,$(tree_lefs.sapajou_rfs)); }; \
	  echo "$$level: netlist written from $$def"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DEF=$$def NETLIST_OUT=$(CHECK_BUILD)/clock_tree/$$level.v \
	    NETLIST_LEFS="$$( [ $$level = sapajou_rfs ] && echo $(tree_lefs.sapajou_rfs) )" NETLIST_REMOVE= \
	    $(CHECK_PIN) openroad -exit -no_init -threads 4 flow/checks/def_netlist.tcl > $(CHECK_BUILD)/clock_tree/$$level.log 2>&1 || exit 1; \
	done
	@$(call check_inputs,CLOCK TREE,constraints/sapajou_rfs.func.sdc $(TREE_TOP_SPEF) $(TREE_LANE_SPEF))
	PLATFORM_DIR=$(PLATFORM_DIR) TREE_TOP=sapajou_rfs TREE_SDC=constraints/sapajou_rfs.func.sdc \
	  TREE_NETLISTS="$(call tree_netlist,$(TREE_LANE_NETLIST),rfs_lane) $(call tree_netlist,$(TREE_TOP_NETLIST),sapajou_rfs)" \
	  TREE_SPEFS="$(if $(TREE_TOP_SPEF),- $(TREE_TOP_SPEF)) $(if $(TREE_LANE_SPEF),$(foreach lane,0 1 2 3,u_lane$(lane) $(TREE_LANE_SPEF)))" \
	  $(CHECK_PIN) openroad -exit -no_init -threads 4 flow/checks/clock_tree.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING STA-1212\]'; \
	  exit $${PIPESTATUS[0]}

# Flat timing across both levels: the lane's netlist under the top's, each lane instance with
# the lane's parasitics, at SS and FF in both modes. Each corner and mode is a session of its
# own, one after the other on the check cores, with its wall time. The top's database and
# parasitics are those in TOP_CHECK_BUILD. Its netlist is written from the database when that is
# newer, and named after the database's folder, so that each release's top has its own.
# FLAT_DEVELOPMENT=1 lets a run without the top's parasitics go on, and marks its figures.
# FLAT_SPEF_LANES, FLAT_CONSTRAINTS (a folder with both modes' SDC) and FLAT_SRAM_DERATE=0 are
# there to see the check fail.
FLAT_BUILD ?= $(CHECK_BUILD)/flat
FLAT_TOP_DB ?= $(TOP_CHECK_BUILD)/route.odb
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/$(notdir $(TOP_CHECK_BUILD)).v
FLAT_TOP_SPEF ?= $(TOP_CHECK_BUILD)/route.spef
FLAT_LANE_NETLIST ?= $(VIEWS)/rfs_lane/rfs_lane.v
FLAT_LANE_SPEF ?= $(BUILD)/rfs_lane/route.spef
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_DEVELOPMENT ?= 0
FLAT_CONSTRAINTS ?= constraints
FLAT_LAYOUT = $(subst $(PIN),$(CHECK_PIN),$(LAYOUT))
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@$(call check_inputs,FLAT TIMING,$(FLAT_TOP_DB))
	@if [ ! $(FLAT_TOP_NETLIST) -nt $(FLAT_TOP_DB) ]; then \
	  echo "top netlist written from $(FLAT_TOP_DB)"; \
	  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $(FLAT_TOP_DB) $(FLAT_TOP_NETLIST) | \
	    $(FLAT_LAYOUT) -threads 4 -no_splash /dev/stdin > $(FLAT_BUILD)/top_netlist.log 2>&1 || \
	    { tail -5 $(FLAT_BUILD)/top_netlist.log; echo "FLAT TIMING FAIL: no top netlist from $(FLAT_TOP_DB)"; exit 1; }; \
	fi
	@status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(FLAT_BUILD)/$${corner}_$$mode.log; start=$$(date +%s); \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(FLAT_BUILD)/$${corner}_$$mode \
	    FLAT_SDC=$(FLAT_CONSTRAINTS)/sapajou_rfs.$$mode.sdc FLAT_LIMITS=signoff/sapajou_rfs.limits.toml \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	    FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) $(if $(FLAT_SPEF_LANES),FLAT_SPEF_LANES="$(FLAT_SPEF_LANES)") \
	    $(if $(FLAT_SRAM_DERATE),FLAT_SRAM_DERATE=$(FLAT_SRAM_DERATE)) \
	    $(FLAT_LAYOUT) -threads 4 -no_splash flow/checks/flat_timing.tcl > $$log 2>&1 || status=1; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $$log; \
	  grep -E '^(reads|limits|annotation|typical-only|setup|hold|with ports|clock sinks|FIGURE|FLAT TIMING|elapsed|Error)' $$log; \
	done; done; \
	exit $$status
