# SCAN ENTRY
# Structural proof for the false path from the scan_in ports in modes func
# and mbist. It reads the final netlists as they are and builds nothing.
SCAN_ENTRY_BANK_NETLIST ?= $(BUILD)/tpf_bank/final.v
SCAN_ENTRY_TOP_NETLIST ?= $(BUILD)/tpf/final.v
scan_entry_dir := $(BUILD)/scan_entry

scan_entry = scripts/scan_entry.py --bank $(1) --top $(2)

scan-entry:
	mkdir -p $(scan_entry_dir)
	$(call scan_entry,$(SCAN_ENTRY_BANK_NETLIST),$(SCAN_ENTRY_TOP_NETLIST)) | tee $(scan_entry_dir)/scan_entry.log

# Copies with a scan input moved to D, a scan enable from a functional port,
# a bank scan_en from mbist_mode, an inverted scan enable and a scan input
# into a gate, and a run without the bank netlist. Each must fail on its own
# line.
scan_entry_fails = if $(call scan_entry,$(2),$(3)) > $(scan_entry_dir)/$(1).log 2>&1; then \
	  cat $(scan_entry_dir)/$(1).log; echo "scan-entry passed $(1)"; exit 1; fi; \
	grep $(4) $(scan_entry_dir)/$(1).log

scan-entry-fault:
	mkdir -p $(scan_entry_dir)
	tests/cases/scan_entry_faults $(SCAN_ENTRY_BANK_NETLIST) $(SCAN_ENTRY_TOP_NETLIST) $(scan_entry_dir)
	$(call scan_entry_fails,bank_si_to_d,$(scan_entry_dir)/bank_si_to_d.v,$(SCAN_ENTRY_TOP_NETLIST), \
	  '^scan-entry: FAIL tpf_bank scan_in\[[0-9]*\] reaches .*/D .SDF')
	$(call scan_entry_fails,bank_se_other,$(scan_entry_dir)/bank_se_other.v,$(SCAN_ENTRY_TOP_NETLIST), \
	  '^scan-entry: FAIL tpf_bank .*/SE comes from fill_valid')
	$(call scan_entry_fails,top_bank_enable,$(SCAN_ENTRY_BANK_NETLIST),$(scan_entry_dir)/top_bank_enable.v, \
	  '^scan-entry: FAIL tpf u_bank2/scan_en comes from mbist_mode')
	$(call scan_entry_fails,top_se_inverted,$(SCAN_ENTRY_BANK_NETLIST),$(scan_entry_dir)/top_se_inverted.v, \
	  '^scan-entry: FAIL tpf .*/SE sees scan_en through 1 inversions')
	$(call scan_entry_fails,top_gate,$(SCAN_ENTRY_BANK_NETLIST),$(scan_entry_dir)/top_gate.v, \
	  '^scan-entry: FAIL tpf scan_in\[[0-9]*\] reaches scan_entry_gate/A .AND2')
	$(call scan_entry_fails,no_bank,$(scan_entry_dir)/absent.v,$(SCAN_ENTRY_TOP_NETLIST), \
	  '^scan-entry: FAIL tpf_bank: missing netlist')
	@echo "scan-entry rejects all six faulty inputs"

.PHONY: scan-entry scan-entry-fault
