# ECO
# The ECO stage runs on a copy of a routed block in a folder of its own. The
# top reads the bank views named by ECO_BANK_VIEWS, which must be the views
# its route was built with.
ECO_SOURCE ?= $(BUILD)/$(BLOCK)/route.odb
ECO_BANK_VIEWS ?= $(CURDIR)/$(BUILD)/tpf_bank/views
eco_dir = $(BUILD)/eco/$(BLOCK)
eco_figures = $(eco_dir)/logs/asap7/$(BLOCK)/eco/eco_figures.log

# Hold after the ECO must be met in every mode and corner that was timed
# before it, and no round may leave a router violation. A missing figure
# fails the check.
define eco_check
awk ' \
  /^ECO (before|after) / { key = $$3 " " $$4; \
    if ($$2 == "before") { if (!(key in wanted)) count++; wanted[key] = 1; next } \
    found[key] = 1; hold = ""; \
    for (i = 5; i + 2 <= NF; i++) if ($$i == "hold") hold = $$(i + 2); \
    if (hold == "" || hold + 0 < 0) { print "eco: hold missed after the ECO: " $$0; bad = 1 } } \
  /^ECO router violations / { routed++; if ($$4 != 0) { print "eco: " $$0; bad = 1 } } \
  END { for (key in wanted) if (!(key in found)) { print "eco: no figures after the ECO for " key; bad = 1 } \
    if (!count || !routed) { print "eco: figures missing in " FILENAME; bad = 1 } \
    exit bad }' $(1)
endef

eco-test:
	@test -n "$(BLOCK)" || { echo "eco-test: name a BLOCK"; exit 1; }
	mkdir -p $(eco_dir)
	cp $(ECO_SOURCE) $(eco_dir)/route.odb
	$(call eco_run,$(BLOCK),$(eco_dir),$(eco_dir)/route.odb,$(eco_dir)/eco.odb,TPF_BANK_VIEWS=$(ECO_BANK_VIEWS))
	$(call eco_check,$(eco_figures))
	@echo "eco: $(BLOCK) repaired, hold met in every mode and corner and no router violation"

# The check must reject each of three copies of the figures: unrepaired
# hold, router violations left, and the figures after the ECO missing.
eco-test-fault:
	for log in $$(tests/cases/eco_unrepaired $(eco_figures) $(eco_dir)/unrepaired.log); do \
	  if $(call eco_check,$$log); then echo "eco check passed $$log"; exit 1; fi; \
	done
	@echo "eco check rejects unrepaired hold, router violations and missing figures"

.PHONY: eco-test eco-test-fault
