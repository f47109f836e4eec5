SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
# Threads of each block's flow, fixed since a run repeats exactly only at a
# fixed count.
THREADS_tpf_bank := 4
THREADS_tpf := 8
# Routing alone may take more: the top's detailed route is most of its run.
THREADS_ROUTE_tpf_bank := 4
THREADS_ROUTE_tpf := 14

# Yosys maps every plain flop to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the list goes on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

tpf_bank_rtl := rtl/tpf_pkg.sv $(sort $(wildcard rtl/tpf_bank*.sv)) rtl/tpf_clock_gate.sv

.PHONY: all model

all: tpf_bank-place

model:
	$(MAKE) -C model

# ORFS RUNS
# A stage is redone when the content of its inputs changes: each stage has a
# hash file that is rewritten only when the hash differs.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  PROJECT_DIR=$(CURDIR) TPF_BANK_VIEWS=$(CURDIR)/$(BUILD)/tpf_bank/views NUM_CORES=$(or $(2),$(THREADS_$(1))) DONT_USE_CELLS='$(DONT_USE)' \
  VERILOG_FILES='$(addprefix $(CURDIR)/,$($(1)_rtl))'

results = $(BUILD)/$(1)/results/asap7/$(1)/base

hash = scripts/stage_hash $@ flow/$(1)/config.mk '$(2)' '$(DONT_USE) $(or $(4),$(THREADS_$(1))) $($(1)_rtl)' $(3)

define stages
common_$(1) := flow/$(1)/setup.tcl $(wildcard flow/lib/*.tcl) sdc/$(1).sdc

$(BUILD)/$(1)/hash/synth: FORCE
	@$$(call hash,$(1),HEAD SYNTHESIS,$$(common_$(1)) $$($(1)_rtl) $$(synth_inputs_$(1)))
$(BUILD)/$(1)/hash/floorplan: FORCE
	@$$(call hash,$(1),HEAD CORNERS FLOORPLAN,$$(common_$(1)) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/pins.tcl scripts/scan_swap.tcl $$(floorplan_inputs_$(1)))
$(BUILD)/$(1)/hash/place: FORCE
	@$$(call hash,$(1),HEAD CORNERS PLACEMENT,$$(common_$(1)) scripts/scan_stitch.tcl $$(wildcard flow/$(1)/place.tcl) $$(place_inputs_$(1)))
$(BUILD)/$(1)/hash/cts: FORCE
	@$$(call hash,$(1),HEAD CORNERS CLOCK_TREE,$$(common_$(1)) $$(wildcard flow/$(1)/pre_cts.tcl flow/$(1)/clock.tcl) $$(cts_inputs_$(1)))
$(BUILD)/$(1)/hash/route: FORCE
	@$$(call hash,$(1),HEAD CORNERS ROUTING,$$(common_$(1)) $$(wildcard flow/$(1)/eco.tcl) $$(route_inputs_$(1)),$(THREADS_ROUTE_$(1)))
$(BUILD)/$(1)/hash/finish: FORCE
	@$$(call hash,$(1),HEAD CORNERS FINISH,$$(common_$(1)) $$(finish_inputs_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/hash/synth
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	cp $$(call results,$(1))/1_2_yosys.v $$@
	@sed -n '/=== design hierarchy ===/,$$$$p' $(BUILD)/$(1)/reports/asap7/$(1)/base/synth_stat.txt | grep -v 'tpf_clock_gate\$$$$' | awk 'NR <= 40'

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/hash/floorplan
	$$(call orfs,$(1)) do-floorplan
	cp $$(call results,$(1))/2_floorplan.odb $$@

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/hash/place
	$$(call orfs,$(1)) do-place
	cp $$(call results,$(1))/3_place.odb $$@
	cp $$(call results,$(1))/3_place.sdc $(BUILD)/$(1)/place.sdc

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/hash/cts
	$$(call orfs,$(1)) do-cts
	cp $$(call results,$(1))/4_cts.odb $$@

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/hash/route
	$$(call orfs,$(1),$(THREADS_ROUTE_$(1))) do-route
	cp $$(call results,$(1))/5_route.odb $$@

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/hash/finish
	$$(call orfs,$(1)) do-finish do-gds
	cp $$(call results,$(1))/6_final.odb $$@
	cp $$(call results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $$(call results,$(1))/6_final.v $(BUILD)/$(1)/final.v

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-final: $(BUILD)/$(1)/final.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final
endef

$(eval $(call stages,tpf_bank))

# The top reads the banks as black boxes through their views. Its stages
# follow the content of the bank's abstract, not the timing views, so that
# views rewritten from a later bank stage leave the top's stages standing.
# Synthesis follows the abstract too: the floorplan loads the synthesis
# database, whose bank master is the abstract read at synthesis.
synth_inputs_tpf := $(BUILD)/tpf_bank/views/tpf_bank.lef
tpf_rtl := rtl/tpf_pkg.sv $(filter-out rtl/tpf_pkg.sv $(wildcard rtl/tpf_bank*.sv),$(sort $(wildcard rtl/*.sv)))
floorplan_inputs_tpf := flow/tpf/swap.tcl flow/tpf/returns.tcl flow/tpf/channels.tcl flow/tpf/channels_cut.tcl $(BUILD)/tpf_bank/views/tpf_bank.lef
place_inputs_tpf := flow/tpf/strip_nets.tcl flow/tpf/test_controls.tcl flow/tpf/scan.tcl flow/tpf/channels.tcl flow/tpf/channels_evict.tcl
cts_inputs_tpf := scripts/sram_clock.tcl scripts/scan_port_buffers.tcl flow/tpf/scan_outputs.tcl flow/tpf/clock_trunk.tcl flow/tpf/channels.tcl
route_inputs_tpf := flow/tpf/strip_nets.tcl flow/tpf/strip_straight.tcl flow/tpf/grt_layers.tcl flow/tpf/grt_layers_restore.tcl flow/tpf/post_grt.tcl flow/tpf/grt_repair.tcl flow/tpf/strip_guides.tcl flow/tpf/strip_route.tcl flow/tpf/channels.tcl
cts_inputs_tpf_bank := scripts/scan_port_buffers.tcl
route_inputs_tpf_bank := flow/tpf_bank/route.tcl
finish_inputs_tpf := flow/tpf/final_report.tcl scripts/cut_resistance.tcl $(BUILD)/tpf_bank/final.gds
$(eval $(call stages,tpf))
$(BUILD)/tpf/hash/floorplan: | $(BUILD)/tpf_bank/views/tpf_bank.lef
$(BUILD)/tpf/synth.v: | $(BUILD)/tpf_bank/views/tpf_bank.lef
$(BUILD)/tpf/hash/synth: | $(BUILD)/tpf_bank/views/tpf_bank.lef
$(BUILD)/tpf/hash/finish: | $(BUILD)/tpf_bank/final.odb

# ECO STAGE
# A level with ECO_<level> = 1 takes repair rounds on its routed and
# extracted database, one session for each mode of ECO_MODES, each on the
# result of the last. The nets that the rounds change are then routed in one
# session, and the finish stage reads its result in place of the route's.
# The bank passes sign-off without it.
ECO_tpf := 1
ECO_tpf_bank := 0
ECO_THREADS := 14
ECO_REPORT_THREADS := 4
# Setup is repaired in func and mbist, which hold scan_en low, rather than in
# the implementation mode, which times at 1 GHz the scan paths that only
# shift runs, at 10 ns. Hold is repaired in every mode.
ECO_MODES := func mbist shift
ECO_SETUP_MODES := func mbist
# The route of the result: every net again (1) or only the changed ones (0),
# and its passes (the route stage stops at 12).
ECO_ROUTE_ALL := 1
ECO_ROUTE_END_ITERATION := 20
# The nets that the rounds did not change keep the route stage's guides in
# that route (scripts/eco.tcl, ROUTE), so that they run where the rounds
# timed them.
ECO_KEEP_GUIDES := 1
# Setup is repaired with this much in hand, since the route of every net
# moves slack both ways: on the bank, a full route after the rounds took
# setup from +7.3 to -2.6 ps and hold from +3.6 to -0.0 ps.
ECO_SETUP_MARGIN := 15
# The resets' shift paths into their synchronisers take this much hold over
# the margin (scripts/eco.tcl, PORT HOLD). So does scan_en, launched on
# reg_clk into the clk flops' scan enables: the shift round read its hold at
# FF as +12.8 ps and sign-off as -16.1 ps on 232 pins (run 027).
ECO_PORT_HOLD_PORTS_tpf := rst_n l2_rst_n reg_rst_n scan_en
ECO_PORT_HOLD_PORTS_tpf_bank :=
ECO_PORT_HOLD_EXTRA := 45
# The global route of the stage's guides takes the top's layer settings. The
# bank's step before its global route only takes the clock port net off the
# tree's rule, which its routed database has done already.
ECO_PRE_GLOBAL_ROUTE_tpf := flow/tpf/grt_layers.tcl
ECO_PRE_GLOBAL_ROUTE_tpf_bank :=

eco_session = $(call orfs,$(1),$(2)) WORK_HOME=$(CURDIR)/$(3) FLOW_VARIANT=eco $(4) \
  ECO_SETUP_MODES='$(ECO_SETUP_MODES)' ECO_PORT_HOLD_PORTS='$(ECO_PORT_HOLD_PORTS_$(1))' ECO_PRE_GLOBAL_ROUTE_TCL=$(if $(ECO_PRE_GLOBAL_ROUTE_$(1)),$(CURDIR)/$(ECO_PRE_GLOBAL_ROUTE_$(1))) ECO_PORT_HOLD_EXTRA=$(ECO_PORT_HOLD_EXTRA) run RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl
eco_results = $(2)/results/asap7/$(1)/eco
eco_logs = $(2)/logs/asap7/$(1)/eco

# Level, work folder, routed database, result and further settings of the
# sessions. Every mode is timed on the input, beside the repair rounds, and
# on the result, and every figure is gathered in eco_figures.log.
define eco_run
rm -rf $(call eco_results,$(1),$(2)) $(call eco_logs,$(1),$(2))
mkdir -p $(call eco_results,$(1),$(2))
results=$(CURDIR)/$(call eco_results,$(1),$(2)); \
$(call eco_session,$(1),$(ECO_THREADS),$(2),$(5)) RUN_LOG_NAME_STEM=eco_extract_before ECO_STEP=extract \
  ECO_IN=$(CURDIR)/$(3) ECO_SPEF=$$results/before.spef > /dev/null; \
pids=; \
for mode in $(ECO_MODES); do \
  $(call eco_session,$(1),$(ECO_REPORT_THREADS),$(2),$(5)) RUN_LOG_NAME_STEM=eco_before_$$mode ECO_STEP=report ECO_REPORT=before \
    ECO_MODE=$$mode ECO_IN=$(CURDIR)/$(3) ECO_SPEF_IN=$$results/before.spef > /dev/null & pids="$$pids $$!"; \
done; \
input=$(CURDIR)/$(3); \
for mode in $(ECO_MODES); do \
  $(call eco_session,$(1),$(ECO_REPORT_THREADS),$(2),$(5)) RUN_LOG_NAME_STEM=eco_$$mode ECO_STEP=repair ECO_MODE=$$mode SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
    ECO_IN=$$input ECO_SPEF_IN=$$results/before.spef ECO_OUT=$$results/$$mode.odb > /dev/null; \
  input=$$results/$$mode.odb; \
done; \
for pid in $$pids; do wait $$pid; done; \
$(call eco_session,$(1),$(ECO_THREADS),$(2),$(5)) RUN_LOG_NAME_STEM=eco_route ECO_STEP=route \
  ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) ECO_KEEP_GUIDES=$(ECO_KEEP_GUIDES) DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_IN=$$input ECO_OUT=$$results/routed.odb > /dev/null; \
$(call eco_session,$(1),$(ECO_THREADS),$(2),$(5)) RUN_LOG_NAME_STEM=eco_extract_after ECO_STEP=extract \
  ECO_IN=$$results/routed.odb ECO_SPEF=$$results/after.spef > /dev/null; \
pids=; \
for mode in $(ECO_MODES); do \
  $(call eco_session,$(1),$(ECO_REPORT_THREADS),$(2),$(5)) RUN_LOG_NAME_STEM=eco_after_$$mode ECO_STEP=report ECO_REPORT=after \
    ECO_MODE=$$mode ECO_IN=$$results/routed.odb ECO_SPEF_IN=$$results/after.spef > /dev/null & pids="$$pids $$!"; \
done; \
for pid in $$pids; do wait $$pid; done; \
cp $$results/routed.odb $(4)
cd $(call eco_logs,$(1),$(2)) && grep -h '^ECO' $(foreach mode,$(ECO_MODES),eco_before_$(mode).log) \
  $(foreach mode,$(ECO_MODES),eco_$(mode).log) eco_route.log $(foreach mode,$(ECO_MODES),eco_after_$(mode).log) > eco_figures.log
cat $(call eco_logs,$(1),$(2))/eco_figures.log
endef

define eco_stage
$(BUILD)/$(1)/hash/eco: FORCE
	@$$(call hash,$(1),HEAD CORNERS PLACEMENT ROUTING,$$(common_$(1)) scripts/eco.tcl scripts/cut_resistance.tcl scripts/spef_drop.py scripts/scan_port_buffers.tcl $$(route_inputs_$(1)),$(ECO_THREADS) $(ECO_REPORT_THREADS) $(ECO_MODES) $(ECO_SETUP_MODES) $(ECO_ROUTE_ALL) $(ECO_KEEP_GUIDES) $(ECO_ROUTE_END_ITERATION) $(ECO_SETUP_MARGIN) $(ECO_PORT_HOLD_PORTS_$(1)) $(ECO_PORT_HOLD_EXTRA) $(ECO_PRE_GLOBAL_ROUTE_$(1)))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/hash/eco
	$$(call eco_run,$(1),$(BUILD)/$(1),$$<,$$@,ECO_ROUTE_DRC=$(CURDIR)/$(BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt)
	cp $$@ $$(call results,$(1))/5_route.odb

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/eco.odb

# A marker that the ECO stage's route leaves between a bank's edge and a via's
# M3 end cap is cleared by capping that via on the bank's side
# (scripts/eco_markers.py); any other marker stops the step, and without
# markers the database passes unchanged. The finish stage reads the result.
$(BUILD)/$(1)/hash/markers: FORCE
	@$$(call hash,$(1),HEAD ROUTING,$$(common_$(1)) scripts/eco_markers.py)
$(BUILD)/$(1)/markers.odb: $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/hash/markers
	MARKERS_IN=$$< MARKERS_DRC=$$(call eco_results,$(1),$(BUILD)/$(1))/routed.drc.rpt MARKERS_OUT=$$@ \
	  openroad -python -no_splash -exit scripts/eco_markers.py > $(BUILD)/$(1)/markers.log 2>&1
	grep '^MARKERS' $(BUILD)/$(1)/markers.log
	cp $$@ $$(call results,$(1))/5_route.odb
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/markers.odb
$(1)-eco: $(BUILD)/$(1)/markers.odb
.PHONY: $(1)-eco
endef
$(foreach level,tpf_bank tpf,$(if $(filter 1,$(ECO_$(level))),$(eval $(call eco_stage,$(level)))))

.PHONY: FORCE
FORCE:

# Checks and hand-off views of their own, one file each.
include $(sort $(wildcard mk/*.mk))

# FLOORPLAN CHECK
check-floorplan-%: $(BUILD)/%/place.odb
	scripts/check_floorplan $* $<

# The check must reject a copy with one SRAM turned away from its channel.
check-floorplan-fault-%: $(BUILD)/%/place.odb
	CASE_IN=$< CASE_OUT=$(BUILD)/$*/turned_sram.odb openroad -no_splash -no_init -exit tests/cases/floorplan_turned_sram.tcl > $(BUILD)/$*/turned_sram.log 2>&1
	if scripts/check_floorplan $* $(BUILD)/$*/turned_sram.odb > $(BUILD)/$*/turned_sram.check 2>&1; then \
	  echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep -q '^FAIL macro orientations' $(BUILD)/$*/turned_sram.check
	@echo "check_floorplan rejects a turned SRAM"

# TIMING BY MODE
# Placed or built-tree timing of one stage at both corners, in func and mbist.
REPORT_STAGE ?= place
timing-%: $(BUILD)/%/$(REPORT_STAGE).odb
	for mode in func mbist; do \
	  SIGNOFF_MODE=$$mode REPORT_ODB=$(CURDIR)/$< REPORT_TREE=$(if $(filter place floorplan,$(REPORT_STAGE)),0,1) \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)_$$mode > /dev/null; \
	  grep '^REPORT' $(BUILD)/$*/logs/asap7/$*/base/timing_$(REPORT_STAGE)_$$mode.log; \
	done

# TOP CONGESTION
# A global route of the placed top by CUGR, which routes over the banks on M7,
# with its overflow, the nets across the centre line and a heat map picture.
# CONGESTION_STAGE names the database (place or cts); the per-layer table and
# picture come from scripts/congestion_layers.py.
CONGESTION_STAGE ?= place
congestion-tpf: $(BUILD)/tpf/$(CONGESTION_STAGE).odb
	rm -rf $(BUILD)/tpf/congestion && mkdir -p $(BUILD)/tpf/congestion
	PROJECT_DIR=$(CURDIR) TPF_ODB=$(CURDIR)/$< TPF_OUT=$(CURDIR)/$(BUILD)/tpf/congestion QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 4 -exit flow/tpf/congestion.tcl > $(BUILD)/tpf/congestion/congestion.log 2>&1
	grep -E 'congestion:|Total wire overflow' $(BUILD)/tpf/congestion/congestion.log
	scripts/congestion_layers.py $(BUILD)/tpf/congestion
.PHONY: congestion-tpf

# DETOURS
# Nets of the top whose global route is far longer than their pins' span
# (scripts/detours.tcl), on the route stage's global route by default.
DETOUR_ODB ?= $(call results,tpf)/5_1_grt.odb
detours-tpf:
	PROJECT_DIR=$(CURDIR) TPF_ODB=$(abspath $(DETOUR_ODB)) openroad -no_splash -exit scripts/detours.tcl | grep -v '^\[INFO'
.PHONY: detours-tpf

# SIGN-OFF
# Both levels to GDS, a full sign-off run of each, the bank first, then the
# project's own checks on the routed design. Every step runs, and the target
# fails at the end if any step did.
signoff/tpf.sources.toml: $(BUILD)/tpf/floorplan.odb flow/tpf/bumps.tcl
	TPF_ODB=$(CURDIR)/$< TPF_SOURCES=$(CURDIR)/$@ openroad -no_splash -exit flow/tpf/bumps.tcl

# The top's power and IR drop count each bank with the power of the bank's own
# run in the same build (a bank without one reads 0 mW), so the top's sign-off
# needs the bank's first. The report stands whatever the bank's verdict, which
# signoff-tpf_bank then prints and fails on.
SIGNOFF_ARGS ?= -j 4 --record
bank_report := $(BUILD)/signoff/tpf_bank.full/report.json
$(bank_report): $(BUILD)/tpf_bank/final.odb $(BUILD)/tpf_bank/synth.v
	signoff run $(SIGNOFF_ARGS) signoff/tpf_bank.toml --out $(@D) || test -s $@
signoff-tpf_bank: $(bank_report)
	scripts/verdict $<

signoff-tpf: $(BUILD)/tpf/final.odb $(BUILD)/tpf/synth.v $(BUILD)/tpf_bank/views/tpf_bank.lef signoff/tpf.sources.toml $(bank_report)
	signoff run $(SIGNOFF_ARGS) signoff/tpf.toml --out $(BUILD)/signoff/tpf.full

own_checks := flat-timing clock-tree scan-map scan-sim reset-xsim check-routed \
  "design-checks BLOCK=tpf_bank" "design-checks BLOCK=tpf" test-mux ir-sum scan-entry scan-entry-fault handoff-maps-fault

# The floorplan and scan rules of CI, held on the routed databases.
check-routed: $(BUILD)/tpf_bank/final.odb $(BUILD)/tpf/final.odb
	scripts/check_floorplan tpf_bank $(BUILD)/tpf_bank/final.odb
	scripts/check_floorplan_top $(BUILD)/tpf/final.odb

# The bank's sign-off runs beside the top's flow, which reads only the bank's
# views, so that a run from a clean checkout fits in a working day.
signoff:
	failed=""; \
	mkdir -p $(BUILD)/signoff; \
	$(MAKE) tpf_bank-final tpf_bank-views || failed="$$failed [tpf_bank-final]"; \
	$(MAKE) signoff-tpf_bank > $(BUILD)/signoff/tpf_bank.make.log 2>&1 & bank=$$!; \
	$(MAKE) tpf-final || failed="$$failed [tpf-final]"; \
	wait $$bank || failed="$$failed [signoff-tpf_bank]"; \
	cat $(BUILD)/signoff/tpf_bank.make.log; \
	for step in signoff-tpf handoff layout-picture $(own_checks); do \
	  $(MAKE) $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
.PHONY: signoff signoff-tpf_bank signoff-tpf check-routed

# CI
# Placement of the bank, the floorplan check and its failing case, and the
# early sign-off of the bank's constraints and taps on the placed database.
ci-tpf_bank: check-floorplan-tpf_bank check-floorplan-fault-tpf_bank
	signoff run signoff/tpf_bank.toml --early $(BUILD)/tpf_bank/place.odb
.PHONY: ci-tpf_bank

# FUNCTION
# The bench with mutants and coverage at the top, where the banks are tested
# where they stand, the bench alone at the bank level, and the reset from an
# unknown state with its failing case.
ci-function:
	signoff run signoff/tpf.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/tpf.ci
	signoff run signoff/tpf_bank.toml --only lock,design,bench --out $(BUILD)/signoff/tpf_bank.ci
	$(MAKE) reset-xsim reset-xsim-fault
.PHONY: ci-function

# The top's constraints on its synthesised netlist, with the bank's views.
ci-tpf: $(BUILD)/tpf/synth.v
	signoff run signoff/tpf.toml --early $(BUILD)/tpf/synth.v
.PHONY: ci-tpf

# CI builds the bank only through placement, so the top reads its placed views.
ci:
	$(MAKE) VIEWS_STAGE=place ci-parts
ci-parts: ci-function ci-tpf_bank ci-tpf
.PHONY: ci ci-parts

# BANK VIEWS
# The top reads the bank through an abstract LEF and one Liberty view a corner,
# each written in a session of its own, from the routed bank unless a run asks
# for an earlier stage. CI writes them from the placed bank.
VIEWS_STAGE ?= final
bank_views := $(BUILD)/tpf_bank/views
$(bank_views)/tpf_bank.lef: $(BUILD)/tpf_bank/$(VIEWS_STAGE).odb flow/lib/views.tcl
	mkdir -p $(@D)
	for corner in slow fast typical; do \
	  $(call orfs,tpf_bank) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl CORNERS=$$corner \
	    VIEWS_ODB=$(CURDIR)/$< VIEWS_DIR=$(CURDIR)/$(@D) VIEWS_NAME=$$corner \
	    VIEWS_LEF=$$([[ $$corner == slow ]] && echo 1 || echo 0) \
	    VIEWS_TREE=$(if $(filter place floorplan,$(VIEWS_STAGE)),0,1) \
	    RUN_LOG_NAME_STEM=views_$$corner > /dev/null; \
	done
	ls $(@D)/tpf_bank_slow.lib $(@D)/tpf_bank_fast.lib $(@D)/tpf_bank_typical.lib $@
tpf_bank-views: $(bank_views)/tpf_bank.lef
.PHONY: tpf_bank-views
