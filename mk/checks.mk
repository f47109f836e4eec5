# FLAT TIMING AND CLOCK TREE
# Both levels are read flat from the sign-off runs: each level's final
# netlist and extracted parasitics, the banks linked under the top, the top's
# SDC in every mode, one corner a session. Corners carry sign-off's names,
# which are also those of its SPEF files: SS is the slow corner, FF the fast.
checks := $(BUILD)/checks
TOP_OUT ?= $(BUILD)/signoff/tpf.full
BANK_OUT ?= $(BUILD)/signoff/tpf_bank.full
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
BANK_NETLIST ?= $(BANK_OUT)/layout/final.v
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= SS FF
FLAT_DIR ?= $(checks)/flat
FLAT_TABLE ?= $(checks)/flat_timing.txt
CLOCK_DIR ?= $(checks)/clock
CLOCK_TABLE ?= $(checks)/clock_tree.txt
CLOCK_INSERTION_CAP ?= 590
CLOCK_SKEW_CAP ?= 100
FLAT_TIMEOUT ?= 3600
CHECK_THREADS ?= 4

# The core spine's agreed insertion on clk and its window, per corner. The
# traversal and L2 budgets count from it, and their registers must lie in
# the window.
AGREED_INSERTION_SS ?= 540
AGREED_WINDOW_SS ?= 490 590
AGREED_INSERTION_FF ?= 290
AGREED_WINDOW_FF ?= 240 340

# Development only: FLAT_ESTIMATE=1 stands placement estimates in for the
# extracted parasitics, from each run's layout/final.odb, until the levels
# are routed. The tables say so.
FLAT_ESTIMATE ?= 0
ifeq ($(FLAT_ESTIMATE),1)
TOP_PARASITICS ?= $(checks)/estimate/tpf
BANK_PARASITICS ?= $(checks)/estimate/tpf_bank
flat_parasitics := parasitics estimated from placement (development only)
else
TOP_PARASITICS ?= $(TOP_OUT)/parasitics
BANK_PARASITICS ?= $(BANK_OUT)/parasitics
flat_parasitics := extracted parasitics
endif

# The kit's Liberty lists are the flow's own, for the top's threshold mix.
# Each is asked for once, when a recipe first needs it.
kit_nldm := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flow_list = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tpf/config.mk WORK_HOME=$(CURDIR)/$(checks)/orfs PROJECT_DIR=$(CURDIR) \
  print-$(1) | sed -n 's/^$(1): //p')
SS_libs = $(eval SS_libs := $(call flow_list,WC_NLDM_LIB_FILES))$(SS_libs)
FF_libs = $(eval FF_libs := $(call flow_list,BC_NLDM_LIB_FILES))$(FF_libs)
sram_libs := $(kit_nldm)/fakeram_256x128.lib $(kit_nldm)/fakeram7_256x32.lib

# mode, corner
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=tpf FLAT_BANK=tpf_bank \
  FLAT_BANKS='u_bank0 u_bank1 u_bank2 u_bank3' FLAT_LIBS='$($(2)_libs) $(sram_libs)' \
  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_BANK_NETLIST=$(BANK_NETLIST) \
  FLAT_TOP_SPEF=$(TOP_PARASITICS)/$(2).spef FLAT_BANK_SPEF=$(BANK_PARASITICS)/$(2).spef \
  FLAT_SDC=sdc/tpf.sdc

# The sessions run side by side on one thread each.
flat_session = $(call flat_env,$(1),$(2)) FLAT_REPORT=$@ \
  CLOCK_INSERTION_CAP=$(CLOCK_INSERTION_CAP) CLOCK_SKEW_CAP=$(CLOCK_SKEW_CAP) \
  AGREED_INSERTION=$(AGREED_INSERTION_$(2)) AGREED_WINDOW='$(AGREED_WINDOW_$(2))' \
  timeout $(FLAT_TIMEOUT) sta -no_splash -no_init -threads 1 -exit $(3) > $(@:.txt=.log) 2>&1 \
  || { grep -E '^(FAIL|Error)' $(@:.txt=.log) | tail -5; exit 1; }

$(FLAT_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	$(call flat_session,$(basename $*),$(subst .,,$(suffix $*)),scripts/flat_timing.tcl)
	@grep '^SLACK' $(@:.txt=.log)

$(CLOCK_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	$(call flat_session,func,$*,scripts/clock_tree.tcl)

flat_reports = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode).$(corner).txt))
clock_reports = $(foreach corner,$(FLAT_CORNERS),$(CLOCK_DIR)/$(corner).txt)

flat-timing: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	rm -f $(flat_reports)
	$(MAKE) --no-print-directory -k -j$(CHECK_THREADS) $(flat_reports) || true
	FLAT_PARASITICS='$(flat_parasitics)' scripts/flat_timing_table $(FLAT_TABLE) $(flat_reports)

clock-tree: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	rm -f $(clock_reports)
	$(MAKE) --no-print-directory -k -j$(CHECK_THREADS) $(clock_reports) || true
	{ for corner in $(FLAT_CORNERS); do \
	    report=$(CLOCK_DIR)/$$corner.txt; \
	    echo "Corner $$corner"; \
	    if [[ -s $$report ]]; then cat $$report; \
	    else echo "FAIL $$(sed -n 's/^FAIL clock tree: //p' $(CLOCK_DIR)/$$corner.log 2>/dev/null | head -n 1)"; fi; \
	  done; \
	  echo "Late arrivals in ps from the clk and reg_clk ports, with $(flat_parasitics)."; } > $(CLOCK_TABLE)
	cat $(CLOCK_TABLE)
	! grep -q '^FAIL' $(CLOCK_TABLE)

# ESTIMATED PARASITICS
# One estimate serves both corners, since placement gives no corner RC.
# level, its run
define estimate
$(checks)/estimate/$(1)/SS.spef: $(2)/layout/final.odb
	mkdir -p $$(@D)
	ESTIMATE_LIBS='$$(SS_libs) $$(sram_libs)' ESTIMATE_ODB=$$< ESTIMATE_RC=flow/$(1)/setup.tcl ESTIMATE_SPEF=$$@ \
	  timeout 1800 openroad -no_splash -no_init -threads $$(CHECK_THREADS) -exit scripts/flat_timing_estimate.tcl > $$(@D)/estimate.log 2>&1
	cp $$@ $$(@D)/FF.spef
endef
$(eval $(call estimate,tpf,$(TOP_OUT)))
$(eval $(call estimate,tpf_bank,$(BANK_OUT)))

flat-estimate: $(checks)/estimate/tpf/SS.spef $(checks)/estimate/tpf_bank/SS.spef

.PHONY: flat-timing clock-tree flat-estimate

# DESIGN CHECKS
# Threshold mix, utilisation and BIST signals of one level's routed database.
BLOCK ?= tpf_bank
DESIGN_ODB ?= $(BUILD)/$(BLOCK)/final.odb
design_check = DESIGN_BLOCK=$(BLOCK) DESIGN_ODB=$(1) \
  timeout 600 openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/design_checks.tcl

design-checks:
	@mkdir -p $(checks)
	$(call design_check,$(DESIGN_ODB)) > $(checks)/design_$(BLOCK).log 2>&1 \
	  || { grep -E '^(PASS|FAIL|INFO|Error)' $(checks)/design_$(BLOCK).log; exit 1; }
	grep -E '^(PASS|FAIL|INFO)' $(checks)/design_$(BLOCK).log | tee $(checks)/design_$(BLOCK).txt

.PHONY: design-checks

# FAILING CASES
# Each check must reject a bad input, and each target succeeds only then.
fault_dir := $(checks)/fault

# A bank SPEF cut off halfway leaves half the bank's nets bare.
flat-timing-fault: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	mkdir -p $(fault_dir)/bank_parasitics
	tests/cases/flat_truncated_spef $(BANK_PARASITICS)/SS.spef $(fault_dir)/bank_parasitics/SS.spef
	if $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS BANK_PARASITICS=$(fault_dir)/bank_parasitics \
	    FLAT_DIR=$(fault_dir)/flat FLAT_TABLE=$(fault_dir)/flat_timing.txt > $(fault_dir)/flat.log 2>&1; then \
	  echo "flat timing passed a truncated bank SPEF"; exit 1; fi
	grep -q 'FAIL flat timing: parasitics missing' $(fault_dir)/flat/func.SS.log
	@echo "flat timing rejects a truncated bank SPEF"

# u_bank2 loses its clock connection in a copy of the top's netlist.
clock-tree-fault: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	mkdir -p $(fault_dir)
	tests/cases/clock_open_bank $(TOP_NETLIST) u_bank2 $(fault_dir)/open_clock.v
	if $(MAKE) --no-print-directory clock-tree FLAT_CORNERS=SS TOP_NETLIST=$(fault_dir)/open_clock.v \
	    CLOCK_DIR=$(fault_dir)/clock CLOCK_TABLE=$(fault_dir)/clock_tree.txt > $(fault_dir)/clock.log 2>&1; then \
	  echo "clock tree check passed a bank without a clock"; exit 1; fi
	grep -q '^FAIL sinks u_bank2 flops' $(fault_dir)/clock/SS.log
	@echo "clock tree check rejects a bank without a clock"

# The agreed insertion at FF moved 150 ps later: the traversal outputs then
# miss hold against the spine's registers.
flat-timing-port-fault: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	mkdir -p $(fault_dir)
	if $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=FF \
	    AGREED_INSERTION_FF=$$(( $(AGREED_INSERTION_FF) + 150 )) \
	    FLAT_DIR=$(fault_dir)/flat_port FLAT_TABLE=$(fault_dir)/flat_port.txt > $(fault_dir)/flat_port.log 2>&1; then \
	  echo "flat timing passed an agreed insertion 150 ps late"; exit 1; fi
	awk '$$1 == "func" && $$2 == "FF" && $$3 == "traversal" && $$7 < 0 && $$8 == "FAIL" { found = 1 } END { exit !found }' \
	  $(fault_dir)/flat_port.txt
	@echo "flat timing rejects an agreed insertion 150 ps late"

# A traversal input register's clock leaf gets 1,000 times its wire
# resistance in a copy of the top's SS extraction.
clock-tree-port-fault: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	mkdir -p $(fault_dir)/slow_parasitics
	tests/cases/clock_slow_register $(TOP_NETLIST) $(TOP_PARASITICS)/SS.spef 'u_evt_in/evt_queue$$_SDFF_PP0_' \
	  $(fault_dir)/slow_parasitics/SS.spef
	if $(MAKE) --no-print-directory clock-tree FLAT_CORNERS=SS TOP_PARASITICS=$(fault_dir)/slow_parasitics \
	    CLOCK_DIR=$(fault_dir)/clock_port CLOCK_TABLE=$(fault_dir)/clock_port.txt > $(fault_dir)/clock_port.log 2>&1; then \
	  echo "clock tree check passed a port register with a slow clock"; exit 1; fi
	grep -q '^FAIL port traversal SS ' $(fault_dir)/clock_port/SS.txt
	@echo "clock tree check rejects a port register with a slow clock"

# Every logic cell with an SLVT twin is swapped to it in a copy.
design-checks-fault:
	mkdir -p $(fault_dir)
	CASE_IN=$(DESIGN_ODB) CASE_OUT=$(fault_dir)/slvt_$(BLOCK).odb \
	  openroad -no_splash -no_init -exit tests/cases/design_slvt_swap.tcl > $(fault_dir)/slvt_$(BLOCK).log 2>&1
	if $(call design_check,$(fault_dir)/slvt_$(BLOCK).odb) > $(fault_dir)/slvt_$(BLOCK).check 2>&1; then \
	  echo "design checks passed a copy swapped to SLVT"; exit 1; fi
	grep -q '^FAIL SLVT share' $(fault_dir)/slvt_$(BLOCK).check
	@echo "design checks reject a copy swapped to SLVT"

.PHONY: flat-timing-fault clock-tree-fault flat-timing-port-fault clock-tree-port-fault design-checks-fault
