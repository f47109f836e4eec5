# TEST MUXES AT THE SRAM PINS
# Each level's own SRAMs in its own final netlist. The four banks share one
# netlist, so its four SRAMs stand for sixteen. The top reads the bank's
# netlist only for the pin directions of its black boxes.
own_dir := $(BUILD)/checks_own

test-mux:
	mkdir -p $(own_dir)
	rm -f $(own_dir)/test_mux_tpf_bank.txt $(own_dir)/test_mux_tpf.txt
	status=0; \
	scripts/test_mux.py --top tpf_bank --macro fakeram_256x128 --count 4 \
	  --table $(own_dir)/test_mux_tpf_bank.txt $(BANK_NETLIST) || status=1; \
	scripts/test_mux.py --top tpf --macro fakeram7_256x32 --count 4 \
	  --table $(own_dir)/test_mux_tpf.txt $(TOP_NETLIST) $(BANK_NETLIST) || status=1; \
	exit $$status

# A copy of the bank with a second mux on one address pin and a gate on one
# read-data bit.
test-mux-fault:
	mkdir -p $(own_dir)/fault
	tests/cases/test_mux_extra_level $(BANK_NETLIST) $(own_dir)/fault/extra_level.v
	if scripts/test_mux.py --top tpf_bank --macro fakeram_256x128 --count 4 \
	    --table $(own_dir)/fault/test_mux.txt $(own_dir)/fault/extra_level.v > $(own_dir)/fault/test_mux.log 2>&1; then \
	  echo "test-mux check passed an SRAM input behind two test muxes"; exit 1; fi
	grep '^FAIL u_sram/g_macro\[1\].u_sram addr_in\[2\]: 2 test-mux levels' $(own_dir)/fault/test_mux.log
	grep '^FAIL u_sram/g_macro\[2\].u_sram rd_out\[5\]: 1 test-mux levels' $(own_dir)/fault/test_mux.log
	@echo "test-mux check rejects a second input mux and a gated read bit"

.PHONY: test-mux test-mux-fault

# IR DROP OVER BOTH LEVELS
# The drop inside a bank adds to the drop at the top on the same rail.
IR_SUM_LIMIT ?= 3

ir_sum = scripts/ir_sum.py --bank $(1) --top $(2) --limit $(IR_SUM_LIMIT) --table $(3)

ir-sum:
	$(call ir_sum,$(BANK_OUT)/report.json,$(TOP_OUT)/report.json,$(own_dir)/ir_sum.txt)

# Copies of the top's report with VSS raised to 2.9% and with VDD left out.
ir-sum-fault:
	tests/cases/ir_report_faults $(TOP_OUT)/report.json $(own_dir)/fault
	if $(call ir_sum,$(BANK_OUT)/report.json,$(own_dir)/fault/raised.json,$(own_dir)/fault/ir_raised.txt) \
	    > $(own_dir)/fault/ir_raised.log 2>&1; then \
	  echo "ir-sum passed a VSS drop over the limit"; exit 1; fi
	grep '^FAIL VSS drop' $(own_dir)/fault/ir_raised.log
	if $(call ir_sum,$(BANK_OUT)/report.json,$(own_dir)/fault/removed.json,$(own_dir)/fault/ir_removed.txt) \
	    > $(own_dir)/fault/ir_removed.log 2>&1; then \
	  echo "ir-sum passed a report without a VDD drop"; exit 1; fi
	grep '^FAIL no drop/VDD in' $(own_dir)/fault/ir_removed.log
	@echo "ir-sum rejects a raised drop and a missing one"

.PHONY: ir-sum ir-sum-fault
