RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../build/model

MODELS := slot_messages

# Each switch names a rule that a model found necessary. Turning it off must
# bring back the counterexample, so the checks are seen to fail.
SWITCHES_slot_messages := OPEN_AT_GRANT EXIT_AFTER_DRAIN
SWITCHES_slot_pipeline := EVICTABLE_FROM_NEXT VICTIM_MISSES DROP_SNOOPS_LOOKUP_CYCLE \
                          AR_FREE_COUNTS_GRANT AR_LOAD_HELD_IN_RESET RETURN_ORDER_BYPASS

.PHONY: all check counterexamples clean
.SECONDARY:

all: check

check: $(MODELS:%=$(BUILD)/%.pass)

counterexamples: $(foreach m,$(MODELS),$(SWITCHES_$(m):%=$(BUILD)/$(m)-no-%.fail))

# BUILD AND RUN

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	/usr/bin/time -f "run time %e s" timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .* rules fired|run time" $(BUILD)/$*.log | tee $@

# COUNTEREXAMPLES

define variant
$(BUILD)/$(1)-no-$(2).m: $(1).m | $(BUILD)
	sed 's/^  $(2): true;/  $(2): false;/' $$< > $$@
	! cmp -s $$< $$@

$(BUILD)/$(1)-no-$(2).fail: $(BUILD)/$(1)-no-$(2).bin
	! timeout $(LIMIT) $$< > $(BUILD)/$(1)-no-$(2).log 2>&1
	grep -q "error trace" $(BUILD)/$(1)-no-$(2).log
	grep -A2 "error trace for" $(BUILD)/$(1)-no-$(2).log | tail -1 | tee $$@
endef
$(foreach m,$(MODELS),$(foreach s,$(SWITCHES_$(m)),$(eval $(call variant,$(m),$(s)))))

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
