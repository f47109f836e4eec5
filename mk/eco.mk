# ECO
# The ECO stage runs on a copy of a routed block in a folder of its own, with
# ECO_THREADS threads. The top reads the bank views named by ECO_BANK_VIEWS, which
# must be the views its route was built with.
ECO_SOURCE ?= $(BUILD)/$(BLOCK)/route.odb
ECO_BANK_VIEWS ?= $(CURDIR)/$(BUILD)/tpf_bank/views
ECO_THREADS ?= 4
eco_dir = $(BUILD)/eco/$(BLOCK)
eco_log = $(eco_dir)/logs/asap7/$(BLOCK)/base/eco.log

# Each corner's hold after the ECO must be met and the router must leave no
# violation. A missing figure fails the check.
define eco_check
awk -v corners="$(words $(ECO_CORNERS))" ' \
  /^ECO after / { seen++; if ($$(NF - 1) + 0 < 0) { print "eco: hold missed after the ECO: " $$0; bad = 1 } } \
  /^ECO router violations / { routed = 1; if ($$4 != 0) { print "eco: " $$0; bad = 1 } } \
  END { if (seen != corners || !routed) { print "eco: figures missing in " FILENAME; bad = 1 } exit bad }' $(1)
endef
ECO_CORNERS := slow fast

eco-test:
	@test -n "$(BLOCK)" || { echo "eco-test: name a BLOCK"; exit 1; }
	mkdir -p $(eco_dir)
	cp $(ECO_SOURCE) $(eco_dir)/route.odb
	$(call orfs,$(BLOCK)) WORK_HOME=$(CURDIR)/$(eco_dir) NUM_CORES=$(ECO_THREADS) TPF_BANK_VIEWS=$(ECO_BANK_VIEWS) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_IN=$(CURDIR)/$(eco_dir)/route.odb ECO_OUT=$(CURDIR)/$(eco_dir)/eco.odb > /dev/null
	grep '^ECO' $(eco_log)
	$(call eco_check,$(eco_log))
	@echo "eco: $(BLOCK) repaired, hold met at every corner and no router violation"

# The check must reject each of three copies of the run's log: unrepaired
# hold, router violations left, and the figures after the ECO missing.
eco-test-fault:
	for log in $$(tests/cases/eco_unrepaired $(eco_log) $(eco_dir)/unrepaired.log); do \
	  if $(call eco_check,$$log); then echo "eco check passed $$log"; exit 1; fi; \
	done
	@echo "eco check rejects unrepaired hold, router violations and missing figures"

.PHONY: eco-test eco-test-fault
