# RESET FROM AN UNKNOWN STATE
# Icarus runs the RTL from X through each reset at its minimum length.
# RESET_XSIM_FRONT=yosys runs it after Yosys proc instead, where an unknown
# condition spreads through its multiplexer, without the RTL's checks.
RESET_XSIM_FRONT ?= icarus
reset_xsim_dir := $(BUILD)/verify/reset_xsim

reset-xsim:
	scripts/reset_xsim --front $(RESET_XSIM_FRONT) --out $(reset_xsim_dir)/rtl

# The check must reject a register port whose reg_ack has lost its reset and,
# where the RTL's checks are simulated, one of them firing after the reset.
reset-xsim-fault:
	mkdir -p $(reset_xsim_dir)
	if scripts/reset_xsim --front $(RESET_XSIM_FRONT) --out $(reset_xsim_dir)/fault \
	    --replace rtl/tpf_regport_reg.sv=tests/cases/reset_regport_ack.sv > $(reset_xsim_dir)/fault.log 2>&1; then \
	  cat $(reset_xsim_dir)/fault.log; echo "reset_xsim passed a reg_ack without reset"; exit 1; fi
	grep -q '^FAIL .*: reg_ack is x' $(reset_xsim_dir)/fault.log || { cat $(reset_xsim_dir)/fault.log; exit 1; }
	@echo "reset_xsim rejects a reg_ack without reset"
ifeq ($(RESET_XSIM_FRONT),icarus)
	if scripts/reset_xsim --front icarus --out $(reset_xsim_dir)/check \
	    --replace rtl/tpf_sync2.sv=tests/cases/reset_check_fires.sv > $(reset_xsim_dir)/check.log 2>&1; then \
	  cat $(reset_xsim_dir)/check.log; echo "reset_xsim passed a check of the RTL that fired"; exit 1; fi
	grep -q '^RESET XSIM FAIL: a check of the RTL fired' $(reset_xsim_dir)/check.log || { cat $(reset_xsim_dir)/check.log; exit 1; }
	@echo "reset_xsim rejects a check of the RTL that fires after the reset"
endif

.PHONY: reset-xsim reset-xsim-fault
