# OWN CHECKS ON THE SIMULATOR
# Poppy runs the L2 hit latency bench on the top's RTL, with the kit's sequential cells (clock
# gates and reset synchronizers) and the SRAM models, on four pinned cores.
CHECK_SIMULATOR = taskset -c $(or $(CHECK_CPUS),0-3) poppy sim --threads 4 --timescale 1ns/1ps

# SOURCES OF THE TOP
# The RTL and bench come from TOP_CHECK_SOURCE (the Makefile), whose file lists name its
# own files. $(call check_source,FILE) is FILE in that tree.
check_source = $(patsubst ./%,%,$(TOP_CHECK_SOURCE)/$(1))

# $(call simulator_inputs,CHECK,FILES) prints every file that the simulator reads, with the
# file lists followed, and fails on a missing one. While the sources are a copy elsewhere, a file of
# rtl/, tb/ or model/ in the checkout fails the check too.
define simulator_inputs
list_files() { \
  while [ $$# -gt 0 ]; do \
    if [ "$$1" = -f ]; then shift; echo "$$1"; [ -f "$$1" ] && list_files $$(eval echo $$(cat "$$1")); \
    else echo "$$1"; fi; \
    shift; \
  done; }; \
for file in $$(list_files $(2)); do \
  [ -f $$file ] || { echo "$(1) FAIL: no file $$file"; exit 1; }; \
  case $$file in \
    rtl/*|tb/*|model/*) [ "$(TOP_CHECK_SOURCE)" = . ] || { echo "$(1) FAIL: $$file is outside $(TOP_CHECK_SOURCE)"; exit 1; };; \
  esac; \
  echo "reads $$file"; \
done
endef

L2_LATENCY_FILES = -f $(call check_source,tb/common/sapajou_rfs_design.f) $(call check_source,tb/common/rfs_clock_reset.sv) \
  tests/l2_latency/l2_latency_tb.sv

.PHONY: l2-latency
l2-latency:
	@mkdir -p $(BUILD)/checks/l2_latency
	@$(call simulator_inputs,L2 LATENCY,$(L2_LATENCY_FILES))
	@$(CHECK_SIMULATOR) -nospecify $(L2_LATENCY_FILES) \
	  --top l2_latency_tb --seed 1 > $(BUILD)/checks/l2_latency/run.log 2>&1; status=$$?; \
	  grep -E 'FIGURE|requests|L2 LATENCY' $(BUILD)/checks/l2_latency/run.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(BUILD)/checks/l2_latency/run.log; exit 1; fi

# Four-state reset check of the top's RTL: every register starts unknown, and no control
# output may stay unknown once both resets have run their minimum lengths.
XRESET_FILES = -f $(call check_source,tb/top/xreset.f)

.PHONY: xreset
xreset:
	@mkdir -p $(BUILD)/checks/xreset
	@$(call simulator_inputs,XRESET,$(XRESET_FILES))
	@$(CHECK_SIMULATOR) $(XRESET_FILES) \
	  --top sapajou_rfs_xreset_tb --seed 1 > $(BUILD)/checks/xreset/run.log 2>&1; status=$$?; \
	  grep -E 'BENCH (PASS|FAIL)' $(BUILD)/checks/xreset/run.log | tail -3; \
	  grep -q '^BENCH PASS' $(BUILD)/checks/xreset/run.log || status=1; \
	  if [ $$status -ne 0 ]; then tail -5 $(BUILD)/checks/xreset/run.log; exit 1; fi

# The lane testbench's runs, as sign-off lists them, on the two-bank lane. The sizing
# parameter reaches the lane through a defparam module beside the testbench's top, and the
# testbench is told with +l1_banks=2.
TWO_BANK_FILES = -f tb/lane/files.f tb/lane/rfs_lane_two_bank.sv

.PHONY: lane-two-bank
lane-two-bank:
	@mkdir -p $(BUILD)/checks/two_bank
	@status=0; run=0; \
	for plusargs in $$(python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("designs/rfs_lane.json"))["bench"]["plusargs"]))'); do \
	  log=$(BUILD)/checks/two_bank/run$$run.log; \
	  $(CHECK_SIMULATOR) $(TWO_BANK_FILES) \
	    --top rfs_lane_tb --top rfs_lane_two_bank $$(echo $$plusargs | tr , ' ') +l1_banks=2 > $$log 2>&1 || status=1; \
	  grep -q '^lane under test: 2 L1 banks' $$log || status=1; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	  echo "$$plusargs: $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	  run=$$((run + 1)); \
	done; \
	exit $$status
