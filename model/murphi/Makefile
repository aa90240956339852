RUMUR ?= rumur
CC ?= cc
THREADS := 4
BUILD ?= ../../build/model/murphi
CFLAGS := -std=c11 -O2 -mcx16

MODELS := rfs_protocol rfs_l2_pipeline

rfs_protocol_OPTIONS := --deadlock-detection stuttering

# Pipeline runs stop once their request budgets are spent, so a quiet final
# state is no deadlock. Its liveness property checks progress instead.
rfs_l2_pipeline_OPTIONS := --deadlock-detection off

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found; install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(THREADS) $($*_OPTIONS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The log only appears when the verifier exits 0 and reports no error
$(BUILD)/%.log: $(BUILD)/%.verifier
	@echo "checking $*"
	@$< > $@.run 2>&1; status=$$?; \
	grep -A2 'Status:' $@.run | tail -n 1; \
	grep -A2 'State Space Explored:' $@.run | tail -n 1; \
	grep 'not hit' $@.run || true; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  echo "$*: check failed, see $@.run"; exit 1; \
	fi
	@mv $@.run $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.log.run)
