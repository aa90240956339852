# Sapajou-RFS build: benches, flow stages, own checks and sign-off.

SHELL := /bin/bash
LEVELS := rfs_lane sapajou_rfs
BUILD ?= build

# The top that the own checks read: its build folder, the tree whose file lists the simulator
# checks take, and its sign-off reports. The lane's inputs are its build folder's.
TOP_CHECK_BUILD ?= $(BUILD)/sapajou_rfs
TOP_CHECK_SOURCE ?= .
TOP_CHECK_SIGNOFF ?= $(BUILD)/signoff/sapajou_rfs

# $(call check_inputs,CHECK,FILES) prints a line for each file that a check reads, and fails
# on a missing one.
check_inputs = for file in $(2); do \
  [ -f $$file ] || { echo "$(1) FAIL: no file $$file"; exit 1; }; \
  echo "reads $$file"; \
done

.PHONY: all test bench model check signoff clean

all: check

# TOOLS, FLOW AND OWN CHECKS
include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/views.mk
include tools/equiv.mk
include tools/checks.mk
include tests/scan/scan.mk
include flow/checks/checks.mk
include flow/checks/views.mk

# BENCHES
# Each level's bench runs through the sign-off command's design, bench, coverage and mutant
# checks. BENCH_CPUS pins a bench and BENCH_JOBS gives the command its number of jobs; unset,
# the command takes its own number on any core.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: lane-bench top-bench
lane-bench: LEVEL := rfs_lane
top-bench: LEVEL := sapajou_rfs
lane-bench top-bench:
	$(if $(BENCH_CPUS),taskset -c $(BENCH_CPUS)) signoff run signoff/$(LEVEL).toml --only $(BENCH_CHECKS) \
	  $(if $(BENCH_JOBS),-j $(BENCH_JOBS)) --out $(BUILD)/signoff/$(LEVEL).bench

bench: lane-bench top-bench

test: bench

# PROTOCOL MODELS
# Outside continuous integration: each model runs a few minutes.
model:
	$(MAKE) -C model/murphi

# CONTINUOUS INTEGRATION
# Both levels' benches, the lane at full size to GDS with its views, the top through detailed
# routing to GDS, the early sign-off and floorplan rules of both, scan rules, equivalence of
# the last netlists with their RTL, the four-state reset check, the reset-as-data rule and
# flat timing across both levels.
# An own check whose miss stands in signoff/pending under the check's name prints that row and
# lets the target go on, as the sign-off command does with its own rows; any other failure
# fails the target. make signoff takes no such row.
CI_CHECKS := lane-check top-check lane-scan top-scan lane-equiv top-equiv xreset reset-data flat-timing

# The steps below run side by side, each pinned to cores of its own, so that no more threads
# run at once than the CI machine's 15 cores. The layout stages keep their thread counts.
#
#   0-6     top bench, seven jobs, from the start, then the lane bench
#   7-14    lane layout to routing, eight threads
#   8-14    then the top's lane models and layout to routing, seven threads
#   7       beside it the lane's GDS, views, early sign-off and floorplan check
#   7-10    then the top's equivalence, the four-state reset check and the two-bank lane
#   11-14   beside it the top's GDS, early sign-off and floorplan check, the reset-as-data
#           rule, both scan checks, the lane's equivalence and flat timing
#
# A step makes its items one after the other, each in a make of its own with the step's
# settings, and goes on after a failed item. Once the layout steps are done, later steps may
# not remake their databases (make -o), so no two steps ever run the same rule. Each step
# writes build/ci/STEP.log; the target prints every log once all steps have ended, then a
# line a step with its outcome and wall time.
CI_LOGS := $(BUILD)/ci
CI_STEPS := top-bench lane-layout top-layout lane-side top-equiv checks
CI_LANE_BUILT := $(foreach file,synth.v floorplan.odb pdn.odb place.odb cts.odb route.odb,-o $(LANE_BUILD)/$(file))
CI_BUILT := $(CI_LANE_BUILT) -o $(LANE_BUILD)/final.gds $(foreach view,$(TOP_LANE_VIEWS),-o $(view)) \
  $(foreach file,synth.v floorplan.odb pdn.odb place.odb cts.odb route.odb,-o $(TOP_BUILD)/$(file))

# $(call ci_step,STEP,SETTINGS,ITEMS)
define ci_step
	+@mkdir -p $(CI_LOGS); echo "$(1): started"; start=$$(date +%s); \
	( status=0; \
	  for item in $(3); do \
	    echo "== $$item"; \
	    $(MAKE) --no-print-directory -j1 $(2) $$item && continue; \
	    row=$$(grep -E "^$$item[[:space:]]" signoff/pending); \
	    if [ -n "$$row" ] && [[ " $(CI_CHECKS) " == *" $$item "* ]]; then echo "LISTED MISS $$row"; \
	    else echo "CHECK FAILED $$item"; status=1; fi; \
	  done; \
	  exit $$status ) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(CI_LOGS)/$(1).status; \
	echo "$(1): $$( [ $$status -eq 0 ] && echo passed || echo FAILED) in $$seconds s"
endef

.PHONY: check $(addprefix ci-,$(CI_STEPS))
check:
	@cores=$$(nproc); [ $$cores -ge 15 ] || { echo "make check pins its steps to cores 0 to 14, and this machine has $$cores"; exit 1; }
	@rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(addprefix ci-,$(CI_STEPS))
	@status=0; \
	for step in $(CI_STEPS); do echo "==== $$step"; cat $(CI_LOGS)/$$step.log; done; \
	echo "==== summary"; \
	for step in $(CI_STEPS); do \
	  read code seconds < $(CI_LOGS)/$$step.status || code=1; \
	  printf '%-12s %-7s %5s s\n' $$step $$( [ "$$code" = 0 ] && echo passed || echo FAILED) "$$seconds"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	grep -h -E '^(LISTED MISS|CHECK FAILED)' $(addprefix $(CI_LOGS)/,$(addsuffix .log,$(CI_STEPS))); \
	exit $$status

# Items and settings of each step
CI_ITEMS.top-bench := top-bench lane-bench
CI_SETTINGS.top-bench := BENCH_CPUS=0-6 BENCH_JOBS=7
CI_ITEMS.lane-layout := lane-route
CI_SETTINGS.lane-layout := CPUS=7-14
CI_ITEMS.top-layout := top-route
CI_SETTINGS.top-layout := TOP_CPUS=8-14 $(CI_LANE_BUILT)
CI_ITEMS.lane-side := lane-gds lane-views lane-early lane-check
CI_SETTINGS.lane-side := CPUS=7 VIEW_THREADS=1 EARLY_JOBS=1 $(CI_LANE_BUILT)
CI_ITEMS.top-equiv := top-equiv xreset lane-two-bank
CI_SETTINGS.top-equiv := EQUIV_CPUS=7-10 CHECK_CPUS=7-10 $(CI_BUILT)
CI_ITEMS.checks := top-gds top-early top-check reset-data lane-scan top-scan lane-equiv flat-timing
CI_SETTINGS.checks := TOP_CPUS=11-14 EARLY_JOBS=4 SCAN_CPUS=11-14 EQUIV_CPUS=11-14 CHECK_CPUS=11-14 $(CI_BUILT)

$(addprefix ci-,$(CI_STEPS)): ci-%:
	$(call ci_step,$*,$(CI_SETTINGS.$*),$(CI_ITEMS.$*))

ci-top-layout ci-lane-side: ci-lane-layout
ci-top-equiv ci-checks: ci-top-layout ci-lane-side

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on the lane and on the top, then the
# own checks. Each step runs even when one before it fails, and the target fails if any did. A
# run that renews runs/signoff.csv, after a change that moves the main figures, passes
# SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
OWN_CHECKS := lane-scan top-scan xreset reset-data l2-latency vt-share lane-utilization flat-timing

signoff: lane-gds lane-views
	@status=0; \
	signoff run signoff/rfs_lane.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	signoff run signoff/sapajou_rfs.toml $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
