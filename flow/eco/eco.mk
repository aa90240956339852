# RELEASE 1.1: EVENT COUNTERS
# Release 1.0's top is built by flow/top.mk from the frozen sources, and its routed database is
# the ECO's start. The change stands in eco/ as patches, applied to a copy of rtl/, tb/ and
# model/ whose file lists name the copy. The copy is synthesized as the top is, its new and
# changed registers' cones are copied into release 1.0's netlist (files.synth of the ECO's
# sign-off) and, by flow/eco/counters.tcl, into release 1.0's routed database. Only registers,
# ports, macros and lanes are shared: a net name of the synthesized netlist can carry another
# function in the routed database, whose repairs rebuilt logic (run 034).
ECO := sapajou_rfs_counters
ECO_BUILD ?= $(BUILD)/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(sapajou_rfs_RTL))
ECO_LAYOUT = $(subst $(PIN),$(TOP_PIN),$(LAYOUT))
ECO_SCRIPTS := $(sort $(wildcard flow/eco/*.tcl))

.PHONY: eco-source eco-synth eco-netlist eco-route eco-gds eco-early eco-image
eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_BUILD)/patched.v
eco-netlist: $(ECO_BUILD)/synth.v
eco-route: $(ECO_BUILD)/route.odb
eco-gds: $(ECO_BUILD)/final.gds

# PATCHED COPY
$(ECO_SOURCE)/copy.sum: FORCE
	@$(call stamp,$(sort $(shell find rtl tb model -type f)) $(ECO_PATCHES))

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/copy.sum
	@rm -rf $(addprefix $(ECO_SOURCE)/,rtl tb model)
	@cp -r rtl tb model $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@find $(ECO_SOURCE) -name '*.f' -exec sed -i -E 's#^(-f +)?(rtl|tb|model)/#\1$(ECO_SOURCE)/\2/#' {} +
	@touch $@
	@echo "patched copy in $(ECO_SOURCE): $(ECO_PATCHES)"

# PATCHED SYNTHESIS
# With the release's script, constraints and lane views.
$(ECO_BUILD)/patched.sum: $(ECO_SOURCE)/applied $(TOP_LANE_SLOW) FORCE
	@$(call stamp,$(ECO_RTL) tools/top_synth.tcl constraints/sapajou_rfs.func.sdc $(TOP_LANE_SLOW))

$(ECO_BUILD)/patched.v: $(ECO_BUILD)/patched.sum $(TOP_LANE_SLOW)
	$(call top_synthesis,$(ECO_RTL),$(ECO_SOURCE)/rtl/common,$(@D)/patched.log)

# CONES
# The cones of the new and changed registers, from the patched netlist.
eco_run = $(call timed, PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_BUILD=$(TOP_BUILD) ECO_BUILD=$(ECO_BUILD) \
  ECO_FROZEN=$(TOP_BUILD)/synth.v ECO_PATCHED=$(ECO_BUILD)/patched.v ECO_LANE_LEF=$(TOP_BUILD)/lane/rfs_lane.lef \
  ECO_CONES=$(ECO_BUILD)/cones.tcl THREADS=$(TOP_THREADS) HOOK_DIR=tools/hooks \
  $(ECO_LAYOUT) flow/eco/$(1).tcl, $(ECO_BUILD)/$(1).log)

$(ECO_BUILD)/cones.sum: $(ECO_BUILD)/patched.v $(TOP_BUILD)/synth.v FORCE
	@$(call stamp,$(ECO_BUILD)/patched.v $(TOP_BUILD)/synth.v $(ECO_SCRIPTS))

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.sum
	@$(call eco_run,cones)
	@tail -3 $(@D)/cones.log

# NETLIST
# Release 1.0's synthesized netlist with the cones spliced in.
$(ECO_BUILD)/netlist.sum: $(ECO_BUILD)/cones.tcl $(TOP_BUILD)/synth.v FORCE
	@$(call stamp,$(ECO_BUILD)/cones.tcl $(TOP_BUILD)/synth.v $(ECO_SCRIPTS))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/netlist.sum
	@$(call eco_run,netlist)
	@tail -4 $(@D)/netlist.log

# LAYOUT
# The ECO on release 1.0's routed top, through routing and fill, with a database a step.
$(ECO_BUILD)/route.sum: $(TOP_BUILD)/route.odb $(ECO_BUILD)/cones.tcl FORCE
	@$(call stamp,$(TOP_BUILD)/route.odb $(ECO_BUILD)/cones.tcl $(ECO_SCRIPTS) flow/sapajou_rfs/setup.tcl flow/sapajou_rfs/clocks.tcl \
	  constraints/sapajou_rfs.func.sdc $(FLOW_LIB) $(HOOKS) \
	  $(TOP_BUILD)/lane/rfs_lane_ss.lib $(TOP_BUILD)/lane/rfs_lane_ff.lib)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.sum
	@$(call eco_run,counters)
	@tail -14 $(@D)/counters.log

# GDS
# The rule of flow/flow.mk, with the top's layouts and abstracts.
$(ECO)_GDS = $(sapajou_rfs_GDS)
$(ECO)_LEFS = $(sapajou_rfs_LEFS)
$(ECO)_PIN = $(TOP_PIN)
$(ECO_BUILD)/gds.sum: $(LANE_BUILD)/final.gds

# CHECKS AND PICTURES
# The picture colours every cell that release 1.0's routed top lacks
# (doc/images/sapajou_rfs_eco_cells.png).
eco-image: $(ECO_BUILD)/route.odb
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO_BUILD)/route.def IMAGE_START=$(TOP_BUILD)/route.def \
	  IMAGE_LEF=$(TOP_BUILD)/lane/rfs_lane.lef IMAGE_PNG=$(ECO_BUILD)/eco_cells.png QT_QPA_PLATFORM=offscreen \
	  $(TOP_PIN) openroad -gui -no_init flow/eco/image.tcl
	@test -s $(ECO_BUILD)/eco_cells.png

eco-early: $(ECO_BUILD)/route.odb
	$(TOP_PIN) signoff run signoff/$(ECO).toml --early $(ECO_BUILD)/route.def $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

# OWN CHECKS
# The top that the own checks read: its routed database, DEF and parasitics (TOP_CHECK_BUILD),
# the copy of the sources whose file lists the simulator checks take (TOP_CHECK_SOURCE) and
# its sign-off reports (TOP_CHECK_SIGNOFF). Release 1.0's checks take $(BUILD)/sapajou_rfs, .
# and $(BUILD)/signoff/sapajou_rfs. The lane's inputs are release 1.0's in both.
TOP_CHECK_BUILD ?= $(ECO_BUILD)
TOP_CHECK_SOURCE ?= $(ECO_SOURCE)
TOP_CHECK_SIGNOFF ?= $(BUILD)/signoff/$(ECO)

# Copy made before a simulator check
TOP_CHECK_COPY = $(if $(filter $(ECO_SOURCE),$(TOP_CHECK_SOURCE)),$(ECO_SOURCE)/applied)

# $(call check_inputs,CHECK,FILES) prints a line for each file that a check reads, and fails
# on a missing one.
check_inputs = for file in $(2); do \
  [ -f $$file ] || { echo "$(1) FAIL: no file $$file"; exit 1; }; \
  echo "reads $$file"; \
done

# FROZEN EXCEPTIONS
# The ECO's sign-off configuration includes the list that this writes, which is committed.
.PHONY: eco-except
eco-except: $(ECO_BUILD)/route.odb
	tclsh flow/eco/frozen_except.tcl $(ECO_BUILD)/reports/removed.txt signoff/$(ECO).except.toml
