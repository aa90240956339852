# Sapajou-RFS build: benches, flow stages, own checks and sign-off.

SHELL := /bin/bash
LEVELS := rfs_lane sapajou_rfs
BUILD ?= build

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
# Each level's bench runs through the sign-off command's design, bench, coverage and mutant checks.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

test: bench

# PROTOCOL MODELS
# Outside continuous integration: each model runs a few minutes.
model:
	$(MAKE) -C model/murphi

# CONTINUOUS INTEGRATION
# Both levels at full size to GDS, the early sign-off on each placed level, the floorplan and
# scan rules, equivalence of the last netlists with the RTL, the four-state reset check and
# flat timing across both.
# An own check whose miss stands in signoff/pending under the check's name prints that row and
# lets the target go on, as the sign-off command does with its own rows; any other failure
# fails the target. make signoff takes no such row.
CI_CHECKS := lane-check top-check lane-scan top-scan lane-equiv top-equiv xreset flat-timing

check: bench lane-gds lane-views top-gds lane-early top-early
	@status=0; \
	for check in $(CI_CHECKS); do \
	  $(MAKE) --no-print-directory $$check && continue; \
	  row=$$(grep -E "^$$check[[:space:]]" signoff/pending); \
	  if [ -n "$$row" ]; then echo "LISTED MISS $$row"; else echo "CHECK FAILED $$check"; status=1; fi; \
	done; \
	exit $$status

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level, then the own checks.
# Each step runs even when one before it fails, and the target fails if any did.
OWN_CHECKS := lane-scan top-scan xreset l2-latency vt-share lane-utilization flat-timing

signoff: lane-gds lane-views
	@status=0; \
	signoff run signoff/rfs_lane.toml || status=1; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	signoff run signoff/sapajou_rfs.toml || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
