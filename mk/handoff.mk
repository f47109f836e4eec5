# HAND-OFF VIEWS
# Each level's views for integration under build/handoff/LEVEL: the GDS and
# netlist of its final run, an abstract LEF, a Liberty view for each corner
# (one session a corner), the sign-off extraction for each corner and the
# SDC of each mode. Sign-off of the level must have run, since the views are
# timed on its extraction.
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_MODES := func mbist shift
HANDOFF_ROOT ?= $(BUILD)/handoff
handoff_dir = $(HANDOFF_ROOT)/$(1)
handoff_spef = $(BUILD)/signoff/$(1).full/parasitics/$(2).spef

# level
define handoff_rules
handoff-$(1): $(BUILD)/$(1)/final.odb
	mkdir -p $(call handoff_dir,$(1))
	cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(call handoff_dir,$(1))/
	set -e; first=1; for pair in $(HANDOFF_CORNERS); do \
	  corner=$$$${pair%%:*}; name=$$$${pair##*:}; \
	  test -s $(call handoff_spef,$(1),$$$$name) || { echo "handoff: no $$$$name extraction of $(1)"; exit 1; }; \
	  cp $(call handoff_spef,$(1),$$$$name) $(call handoff_dir,$(1))/$(1)_$$$$name.spef; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/handoff.tcl CORNERS=$$$$corner \
	    HANDOFF_ODB=$(CURDIR)/$(BUILD)/$(1)/final.odb HANDOFF_DIR=$(CURDIR)/$(call handoff_dir,$(1)) \
	    HANDOFF_CORNER=$$$$name HANDOFF_LEF=$$$$first HANDOFF_SDC=$(CURDIR)/sdc/$(1).sdc \
	    HANDOFF_SPEF=$(CURDIR)/$(call handoff_spef,$(1),$$$$name) RUN_LOG_NAME_STEM=handoff_$$$$name > /dev/null; \
	  first=0; \
	done
	set -e; for mode in $(HANDOFF_MODES); do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl CORNERS=slow \
	    HANDOFF_ODB=$(CURDIR)/$(BUILD)/$(1)/final.odb HANDOFF_DIR=$(CURDIR)/$(call handoff_dir,$(1)) \
	    HANDOFF_MODE=$$$$mode HANDOFF_SDC=$(CURDIR)/sdc/$(1).sdc \
	    HANDOFF_SPEF=$(CURDIR)/$(call handoff_spef,$(1),SS) RUN_LOG_NAME_STEM=handoff_$$$$mode > /dev/null; \
	done
	@ls $(call handoff_dir,$(1))
.PHONY: handoff-$(1)
endef
$(foreach level,tpf_bank tpf,$(eval $(call handoff_rules,$(level))))

handoff: handoff-tpf_bank handoff-tpf
	$(MAKE) --no-print-directory handoff-maps
.PHONY: handoff

# MAPS AND BUDGETS
# Each level's database goes with its views. The macro map numbers the
# twenty SRAMs as the BIST reports them and places the banks' SRAMs in the
# top's coordinates. The port budgets are the delays of each level's SDC as
# sign-off applies them, on its layout and extraction in each mode and
# corner. The check reads all of them back against the databases and the
# applied SDC.
HANDOFF_ODB_tpf ?= $(BUILD)/tpf/final.odb
HANDOFF_ODB_tpf_bank ?= $(BUILD)/tpf_bank/final.odb
HANDOFF_JOBS ?= 2
HANDOFF_TIMEOUT ?= 1800
HANDOFF_BUDGET_CORNERS := SS TT FF
handoff_layout = $(BUILD)/signoff/$(1).full/layout/final.odb
handoff_applied = $(HANDOFF_ROOT)/applied/$(1)
handoff_map = $(HANDOFF_ROOT)/macro_map.md
handoff_levels := tpf_bank tpf

# Each corner reads the libraries that the level's flow gives it. Sign-off
# times on its own copies of the kit's SEQ libraries, whose clock-gate arcs
# lose their when conditions, and those copies are read where they exist:
# with the kit's, shift picks other reference pins than sign-off does.
handoff_library_SS := SLOW_LIB_FILES
handoff_library_TT := TYPICAL_LIB_FILES
handoff_library_FF := FAST_LIB_FILES
handoff_libraries = for library in $$$$(MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(HANDOFF_ROOT)/orfs PROJECT_DIR=$(CURDIR) \
  TPF_BANK_VIEWS=$(CURDIR)/$(BUILD)/tpf_bank/views print-$(handoff_library_$(2)) | sed 's/^[A-Z_]*: //'); do \
  copy=$(BUILD)/signoff/$(1).full/liberty$$$$library; if [[ -f $$$$copy ]]; then echo $$$$copy; else echo $$$$library; fi; done

# level, mode, corner
define handoff_budget_session
$(call handoff_applied,$(1))/$(2)_$(3).sdc: FORCE
	@mkdir -p $$(@D)
	libraries="$$$$($(call handoff_libraries,$(1),$(3)))"; \
	BUDGET_LIBS="$$$$libraries" BUDGET_ODB=$(call handoff_layout,$(1)) BUDGET_SPEF=$(call handoff_spef,$(1),$(3)) \
	  BUDGET_MODE=$(2) BUDGET_CORNER=$(3) BUDGET_SDC=sdc/$(1).sdc BUDGET_OUT=$$(basename $$@) \
	  timeout $(HANDOFF_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/handoff_budgets.tcl \
	  > $$(basename $$@).log 2>&1 || { tail -n 3 $$(basename $$@).log; exit 1; }
endef
$(foreach level,$(handoff_levels),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),\
  $(eval $(call handoff_budget_session,$(level),$(mode),$(corner))))))
handoff_sessions = $(foreach level,$(handoff_levels),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(call handoff_applied,$(level))/$(mode)_$(corner).sdc)))

handoff_budget_table = $(call handoff_dir,$(1))/$(1)_budgets.md
handoff_check = openroad -python -no_splash -exit scripts/handoff_check.py --map $(1) \
  --top-odb $(call handoff_dir,tpf)/final.odb --bank-odb $(call handoff_dir,tpf_bank)/final.odb \
  --budget tpf_bank $(2) $(call handoff_applied,tpf_bank) $(call handoff_dir,tpf_bank) \
  --budget tpf $(3) $(call handoff_applied,tpf) $(call handoff_dir,tpf) \
  --modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_BUDGET_CORNERS)'

handoff-maps:
	$(foreach level,$(handoff_levels),mkdir -p $(call handoff_dir,$(level)) && cp $(HANDOFF_ODB_$(level)) $(call handoff_dir,$(level))/final.odb;)
	openroad -python -no_splash -exit scripts/handoff_macros.py --top $(HANDOFF_ODB_tpf) --bank $(HANDOFF_ODB_tpf_bank) --out $(handoff_map)
	rm -f $(handoff_sessions)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(handoff_sessions)
	$(foreach level,$(handoff_levels),scripts/handoff_budgets.py --level $(level) --sdc sdc/$(level).sdc \
	  --dumps $(call handoff_applied,$(level)) --modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_BUDGET_CORNERS)' \
	  --table $(call handoff_budget_table,$(level)) --fragments $(call handoff_dir,$(level));)
	$(call handoff_check,$(handoff_map),$(call handoff_budget_table,tpf_bank),$(call handoff_budget_table,tpf)) \
	  > $(HANDOFF_ROOT)/check.log 2>&1 || { grep -v ORD-0039 $(HANDOFF_ROOT)/check.log; exit 1; }
	grep -v ORD-0039 $(HANDOFF_ROOT)/check.log

# Copies of the map without macro 7 and with macro 12 moved by 1 um, of the
# bank's table with one request budget eased, and of the top's table with one
# traversal port left out.
handoff_fault = $(HANDOFF_ROOT)/fault
handoff-maps-fault:
	mkdir -p $(handoff_fault)
	tests/cases/handoff_map_faults $(handoff_map) $(call handoff_budget_table,tpf_bank) \
	  $(call handoff_budget_table,tpf) $(handoff_fault)
	if $(call handoff_check,$(handoff_fault)/macro_map.md,$(handoff_fault)/tpf_bank_budgets.md,$(handoff_fault)/tpf_budgets.md) \
	    > $(handoff_fault)/check.log 2>&1; then \
	  echo "handoff check passed broken maps"; exit 1; fi
	grep '^FAIL macro 7 (u_bank1/u_sram/g_macro\[3\].u_sram): no row in the map' $(handoff_fault)/check.log
	grep '^FAIL macro 12 (u_bank3/u_sram/g_macro\[0\].u_sram): X (um) [0-9.]* in the map, [0-9.]* in the database' $(handoff_fault)/check.log
	grep -m 1 '^FAIL tpf_bank table: func input req0_valid on clk: max [0-9]* listed, [0-9]* applied at SS' $(handoff_fault)/check.log
	grep -m 1 '^FAIL tpf table: func input tp0_req_valid on clk: applied at SS, not listed' $(handoff_fault)/check.log
	@echo "handoff check rejects a missing macro, a moved macro, an eased budget and an unlisted port"

.PHONY: handoff-maps handoff-maps-fault
