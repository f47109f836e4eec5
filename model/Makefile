RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../build/model

# RUNS
# slot_pipeline checks safety at two ports with resets. Its progress checks
# run on two one-port cuts: two-entry queues without resets, the smallest
# size at which a queue can reorder a port, and one-entry queues with resets.
RUNS := slot_messages slot_pipeline slot_pipeline_queue slot_pipeline_reset

SOURCE_slot_messages := slot_messages
SOURCE_slot_pipeline := slot_pipeline
SOURCE_slot_pipeline_queue := slot_pipeline
SOURCE_slot_pipeline_reset := slot_pipeline
EDIT_slot_pipeline_queue := -e 's/^  QUEUE_DEPTH: 1;/  QUEUE_DEPTH: 2;/' \
                            -e 's/^  WITH_RESETS: true;/  WITH_RESETS: false;/' \
                            -e 's/^  SECOND_PORT: true;/  SECOND_PORT: false;/' \
                            -e 's/^  CHECK_PROGRESS: false;/  CHECK_PROGRESS: true;/'
EDIT_slot_pipeline_reset := -e 's/^  SECOND_PORT: true;/  SECOND_PORT: false;/' \
                            -e 's/^  CHECK_PROGRESS: false;/  CHECK_PROGRESS: true;/'

# Each switch names a rule that a model found necessary. Turning it off must
# bring the counterexample back, so every check is seen to fail.
SWITCHES_slot_messages := OPEN_AT_GRANT EXIT_AFTER_DRAIN FAILED_UNTIL_RLAST
SWITCHES_slot_pipeline := EVICTABLE_FROM_NEXT VICTIM_MISSES DROP_SNOOPS_LOOKUP_CYCLE \
                          STALE_AT_CORE_RESET VICTIM_ID_CLOSED
SWITCHES_slot_pipeline_queue := RETURN_ORDER_BYPASS

.PHONY: all check counterexamples clean
.SECONDARY:

all: check

check: $(RUNS:%=$(BUILD)/%.pass)

counterexamples: $(foreach r,$(RUNS),$(SWITCHES_$(r):%=$(BUILD)/$(r)-no-%.fail))

$(BUILD):
	mkdir -p $@

# SOURCES
define run_source
$(BUILD)/$(1).m: $(SOURCE_$(1)).m | $(BUILD)
	sed -e '' $(EDIT_$(1)) $$< > $$@
endef
$(foreach r,$(RUNS),$(eval $(call run_source,$(r))))

define variant_source
$(BUILD)/$(1)-no-$(2).m: $(BUILD)/$(1).m
	sed 's/^  $(2): true;/  $(2): false;/' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach r,$(RUNS),$(foreach s,$(SWITCHES_$(r)),$(eval $(call variant_source,$(r),$(s)))))

# BUILD AND RUN

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	/usr/bin/time -f "run time %e s" timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .* rules fired|run time" $(BUILD)/$*.log | tee $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	! timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q "error trace" $(BUILD)/$*.log
	grep -A2 "error trace for" $(BUILD)/$*.log | tail -1 | tee $@

clean:
	rm -rf $(BUILD)
