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
	    --replace rtl/tpf_reset_sync.sv=tests/cases/reset_check_fires.sv > $(reset_xsim_dir)/check.log 2>&1; then \
	  cat $(reset_xsim_dir)/check.log; echo "reset_xsim passed a check of the RTL that fired"; exit 1; fi
	grep -q '^RESET XSIM FAIL: a check of the RTL fired' $(reset_xsim_dir)/check.log || { cat $(reset_xsim_dir)/check.log; exit 1; }
	@echo "reset_xsim rejects a check of the RTL that fires after the reset"
endif

.PHONY: reset-xsim reset-xsim-fault

# RESET FROM AN UNKNOWN STATE ON THE NETLISTS
# The same bench on the gate-level netlists of the top and the bank. The
# netlists are not prerequisites, so these targets never start a flow stage,
# and a missing netlist fails the check.
RESET_XSIM_TOP_NETLIST ?= $(BUILD)/tpf/final.v
RESET_XSIM_BANK_NETLIST ?= $(BUILD)/tpf_bank/final.v
reset_netlist_dir := $(BUILD)/resetnl

reset-xsim-netlist:
	scripts/reset_xsim --front netlist --top-netlist $(RESET_XSIM_TOP_NETLIST) \
	  --bank-netlist $(RESET_XSIM_BANK_NETLIST) --out $(reset_netlist_dir)/netlist

# The check must reject a top whose reg_ack flop and a bank whose ret_valid flop
# have their D pin left open, each with that output unknown.
reset-xsim-netlist-fault:
	mkdir -p $(reset_netlist_dir)/cut
	tests/cases/reset_netlist_cut $(RESET_XSIM_TOP_NETLIST) reg_ack $(reset_netlist_dir)/cut/tpf.v
	if scripts/reset_xsim --front netlist --top-netlist $(reset_netlist_dir)/cut/tpf.v \
	    --bank-netlist $(RESET_XSIM_BANK_NETLIST) --out $(reset_netlist_dir)/cut_top > $(reset_netlist_dir)/cut_top.log 2>&1; then \
	  cat $(reset_netlist_dir)/cut_top.log; echo "reset_xsim passed a top netlist whose reg_ack flop has no D"; exit 1; fi
	grep -q '^FAIL .*: reg_ack is x' $(reset_netlist_dir)/cut_top.log || { cat $(reset_netlist_dir)/cut_top.log; exit 1; }
	@echo "reset_xsim rejects a top netlist whose reg_ack flop has no D"
	tests/cases/reset_netlist_cut $(RESET_XSIM_BANK_NETLIST) ret_valid $(reset_netlist_dir)/cut/tpf_bank.v
	if scripts/reset_xsim --front netlist --top-netlist $(RESET_XSIM_TOP_NETLIST) \
	    --bank-netlist $(reset_netlist_dir)/cut/tpf_bank.v --out $(reset_netlist_dir)/cut_bank > $(reset_netlist_dir)/cut_bank.log 2>&1; then \
	  cat $(reset_netlist_dir)/cut_bank.log; echo "reset_xsim passed a bank netlist whose ret_valid flop has no D"; exit 1; fi
	grep -q '^FAIL .*: u_bank[0-3] ret_valid is x' $(reset_netlist_dir)/cut_bank.log || { cat $(reset_netlist_dir)/cut_bank.log; exit 1; }
	@echo "reset_xsim rejects a bank netlist whose ret_valid flop has no D"

# Top netlist from the clock tree database, for runs before the routed top
# exists (RESET_XSIM_TOP_NETLIST=$(reset_netlist_dir)/tpf_cts.v).
reset-netlist-cts-top:
	mkdir -p $(reset_netlist_dir)
	rm -f $(reset_netlist_dir)/tpf_cts.v
	echo 'read_db $(BUILD)/tpf/cts.odb; write_verilog $(reset_netlist_dir)/tpf_cts.v' \
	  | openroad -no_init -no_splash -threads 1 > $(reset_netlist_dir)/tpf_cts.log 2>&1
	grep -q '^module tpf ' $(reset_netlist_dir)/tpf_cts.v || { cat $(reset_netlist_dir)/tpf_cts.log; exit 1; }

.PHONY: reset-xsim-netlist reset-xsim-netlist-fault reset-netlist-cts-top
