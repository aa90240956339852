# HAND-OFF VIEWS READ BACK
# Each level's views are read back at SS, TT and FF, each reading in a session of its own: the
# abstract and the netlist's ports, then the timing model in a wrapper against the hand-off
# SDC of the corner, the routed netlist with its SPEF against the same SDC, and the netlist
# against the project's constraints. The top's readings time the lanes by the lane's own
# hand-off views. views_compare.tcl then fails on a port whose slack differs beyond its
# tolerance or on a missing report line. VIEWS_CHECK_DIR may name a copy of the views with one
# file changed, to see the check fail.
VIEWS_CHECK_DIR ?= $(VIEWS)
VIEWS_CHECK_BUILD ?= $(CHECK_BUILD)/views
VIEWS_CHECK_LEVELS ?= rfs_lane sapajou_rfs
VIEWS_CHECK_CORNERS ?= SS TT FF
VIEWS_CHECK_MODE ?= func
VIEWS_CHECK_THREADS ?= 4

.PHONY: views-check
views-check: $(if $(filter $(VIEWS),$(VIEWS_CHECK_DIR)),views)
	@mkdir -p $(VIEWS_CHECK_BUILD)
	@status=0; \
	for level in $(VIEWS_CHECK_LEVELS); do for corner in $(VIEWS_CHECK_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  blocks=$$( [ $$level = sapajou_rfs ] && echo "$(VIEWS_CHECK_DIR)/rfs_lane/rfs_lane.lef $(VIEWS_CHECK_DIR)/rfs_lane/rfs_lane_$$lower.lib" ); \
	  for reading in model netlist constraints; do \
	    sdc=$(VIEWS_CHECK_DIR)/$$level/$${level}_$$lower.$(VIEWS_CHECK_MODE).sdc; \
	    [ $$reading = constraints ] && sdc=constraints/$$level.$(VIEWS_CHECK_MODE).sdc; \
	    log=$(VIEWS_CHECK_BUILD)/$${level}_$${lower}_$$reading.log; \
	    PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner VIEWS_READ=$$reading \
	      VIEWS_DIR=$(VIEWS_CHECK_DIR)/$$level VIEWS_SDC=$$sdc VIEWS_BLOCKS="$$blocks" \
	      VIEWS_OUT=$(VIEWS_CHECK_BUILD)/$${level}_$${lower}_$$reading.txt THREADS=$(VIEWS_CHECK_THREADS) \
	      $(FLAT_LAYOUT) flow/checks/views_check.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(ports:|VIEWS CHECK|Error)|ports reported' $$log; \
	  done; \
	  tclsh flow/checks/views_compare.tcl $$level $$corner $(VIEWS_CHECK_BUILD) || status=1; \
	done; done; \
	exit $$status
