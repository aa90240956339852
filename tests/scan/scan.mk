include tools/scan_sim.mk

BUILD ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LANE_BUILD ?= $(BUILD)/rfs_lane
TOP_BUILD ?= $(BUILD)/sapajou_rfs
SCAN_BUILD ?= $(BUILD)/scan
SCAN_PYTHON ?= python3
SCAN_SCRIPT := tests/scan/scan_chains.py
SCAN_OPENROAD ?= taskset -c $(SCAN_CPUS) openroad -exit -no_init

# DATABASES
# The latest stage of each level that has been written as DEF. The top's is in the folder that
# the own checks read (TOP_CHECK_BUILD of the Makefile).
scan_def = $(or $(lastword $(wildcard $(addprefix $(1)/,place.def cts.def route.def eco.def))),$(1)/place.def)
LANE_SCAN_DEF ?= $(call scan_def,$(LANE_BUILD))
TOP_SCAN_DEF ?= $(call scan_def,$(TOP_CHECK_BUILD))
# The lane's abstract that the top was laid out with. It is read, never rebuilt from here.
LANE_SCAN_VIEW ?= $(TOP_BUILD)/lane/rfs_lane.lef

.PHONY: lane-scan top-scan lane-scan-fault

# CELL MODELS AND NETLISTS
$(SCAN_BUILD)/cells.v: $(SCAN_SCRIPT)
	@mkdir -p $(@D)
	$(SCAN_PYTHON) $(SCAN_SCRIPT) models --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# $(call scan_netlist,DEF,ABSTRACTS)
define scan_netlist
	@mkdir -p $(@D)
	@$(call check_inputs,SCAN NETLIST,$(1) $(2))
	PLATFORM_DIR=$(PLATFORM_DIR) SCAN_DEF=$(1) SCAN_LEFS='$(2)' SCAN_NETLIST=$@ SCAN_STUBS=$(@D)/stubs.v \
	  $(SCAN_OPENROAD) tests/scan/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	@grep -E '^(renamed|nets renamed)' $(@D)/netlist.log
endef

# A netlist is written again whenever another DEF is named, even an older one, so that one
# release's netlist is never read for the other's. def.txt keeps the DEF it was written from.
scan_source = mkdir -p $(@D); echo $(1) | cmp -s - $@ || echo $(1) > $@

$(SCAN_BUILD)/rfs_lane/def.txt: FORCE
	@$(call scan_source,$(LANE_SCAN_DEF))

$(SCAN_BUILD)/sapajou_rfs/def.txt: FORCE
	@$(call scan_source,$(TOP_SCAN_DEF))

$(SCAN_BUILD)/rfs_lane/netlist.v: $(SCAN_BUILD)/rfs_lane/def.txt $(wildcard $(LANE_SCAN_DEF)) tests/scan/netlist.tcl
	$(call scan_netlist,$(LANE_SCAN_DEF),)

$(SCAN_BUILD)/sapajou_rfs/netlist.v: $(SCAN_BUILD)/sapajou_rfs/def.txt $(wildcard $(TOP_SCAN_DEF)) tests/scan/netlist.tcl
	$(call scan_netlist,$(TOP_SCAN_DEF),$(LANE_SCAN_VIEW))

# TRACE AND SHIFT
# $(call scan_run,LEVEL,NETLISTS,STUBS,DEFS,OPTIONS): the trace writes the chain lists and the testbench,
# which the simulator then runs. Both run even when the trace finds a fault, and either fails
# the target. run.txt keeps the commit, the databases and the outcome.
define scan_run
	@out=$(SCAN_BUILD)/$(1); \
	$(SCAN_PYTHON) $(SCAN_SCRIPT) trace --cells $(SCAN_BUILD)/cells.v $(3) --netlist $(2) --top $(1) \
	  --out $$out $(5) > $$out/trace.log 2>&1; trace=$$?; \
	grep -E '^(problem|SCAN)' $$out/trace.log; \
	printf '%s\n' $(SCAN_BUILD)/cells.v $(3) $(2) $$out/scan_tb.sv > $$out/files.f; \
	start=$$(date +%s%N); \
	$(call scan_simulate,$$out/files.f) > $$out/sim.log 2>&1; simulation=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -E '^(CHAIN|MISMATCH|SCAN|ERROR)' $$out/sim.log; \
	grep -q '^SCAN PASS' $$out/sim.log || simulation=1; \
	{ echo "level $(1)"; echo "commit $$(git rev-parse HEAD)"; \
	  for def in $(4); do echo "database $$def sha256 $$(sha256sum $$def | cut -c1-16)"; done; \
	  echo "trace $$( [ $$trace -eq 0 ] && echo PASS || echo FAIL)"; \
	  echo "simulation $$( [ $$simulation -eq 0 ] && echo PASS || echo FAIL) in $$milliseconds ms"; \
	} > $$out/run.txt; \
	cat $$out/run.txt; \
	[ $$trace -eq 0 ] && [ $$simulation -eq 0 ]
endef

lane-scan: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/rfs_lane/netlist.v
	@$(call check_inputs,LANE SCAN,$(LANE_SCAN_DEF))
	$(call scan_run,rfs_lane,$(SCAN_BUILD)/rfs_lane/netlist.v,$(SCAN_BUILD)/rfs_lane/stubs.v,$(LANE_SCAN_DEF))

# The lanes' chains are shifted through the lanes' own netlists inside the top.
top-scan: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/rfs_lane/netlist.v $(SCAN_BUILD)/sapajou_rfs/netlist.v
	@$(call check_inputs,TOP SCAN,$(LANE_SCAN_DEF) $(TOP_SCAN_DEF) $(LANE_SCAN_VIEW))
	$(call scan_run,sapajou_rfs,$(SCAN_BUILD)/rfs_lane/netlist.v $(SCAN_BUILD)/sapajou_rfs/netlist.v,\
	  $(SCAN_BUILD)/sapajou_rfs/stubs.v $(SCAN_BUILD)/rfs_lane/stubs.v,$(LANE_SCAN_DEF) $(TOP_SCAN_DEF),\
	  --blocks u_lane0 u_lane1 u_lane2 u_lane3)

# FAULTS
# Copies of the lane's netlist that the check must reject, each run against the bench of the
# good netlist: the middle flops of chains 0 and 1 trade SI nets, and one clock gate loses
# scan_en. The target fails if either copy passes the trace or the simulation.
LANE_SCAN_FAULT_GATE ?= u_issue.u_address_gate.u_icg

lane-scan-fault: lane-scan
	@good=$(SCAN_BUILD)/rfs_lane; out=$(SCAN_BUILD)/rfs_lane_fault; mkdir -p $$out; unseen=0; \
	$(SCAN_PYTHON) $(SCAN_SCRIPT) fault --netlist $$good/netlist.v --out $$out/swap.v \
	  --swap-chains 0 1 --order $$good/chain_order.txt; \
	$(SCAN_PYTHON) $(SCAN_SCRIPT) fault --netlist $$good/netlist.v --out $$out/gate.v \
	  --cut-enable $(LANE_SCAN_FAULT_GATE); \
	for fault in swap gate; do \
	  mkdir -p $$out/$$fault; \
	  $(SCAN_PYTHON) $(SCAN_SCRIPT) trace --cells $(SCAN_BUILD)/cells.v $$good/stubs.v \
	    --netlist $$out/$$fault.v --top rfs_lane --out $$out/$$fault > $$out/$$fault/trace.log 2>&1 \
	    && { echo "$$fault: the trace passed"; unseen=1; }; \
	  grep -E '^(problem|SCAN)' $$out/$$fault/trace.log; \
	  printf '%s\n' $(SCAN_BUILD)/cells.v $$good/stubs.v $$out/$$fault.v $$good/scan_tb.sv > $$out/$$fault/files.f; \
	  $(call scan_simulate,$$out/$$fault/files.f) > $$out/$$fault/sim.log 2>&1 \
	    && { echo "$$fault: the simulation passed"; unseen=1; }; \
	  grep -E '^(CHAIN|SCAN)' $$out/$$fault/sim.log; \
	done; \
	[ $$unseen -eq 0 ] && echo "SCAN FAULTS SEEN: both copies fail"
