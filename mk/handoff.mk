# HAND-OFF VIEWS
# Each level's views for integration under build/handoff/LEVEL: the GDS and
# netlist of its final run, an abstract LEF, a Liberty view for each corner
# (one session a corner), the sign-off extraction for each corner and the
# SDC of each mode. Sign-off of the level must have run, since the views are
# timed on its extraction.
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_MODES := func mbist shift
handoff_dir = $(BUILD)/handoff/$(1)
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
.PHONY: handoff
