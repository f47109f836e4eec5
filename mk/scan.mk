# SCAN CHAINS
# Both checks read the gate-level netlists of the two levels. Point the
# variables at other netlists (written from a placed database, say) to check
# them before the final ones exist.
SCAN_TOP_NETLIST ?= $(BUILD)/tpf/final.v
SCAN_BANK_NETLIST ?= $(BUILD)/tpf_bank/final.v
SCAN_THREADS ?= 4
scan_netlists = $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)

# The flow writes final.v together with final.odb.
$(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

# Chain map for test hand-off
scan-map: $(scan_netlists)
	scripts/scan_map.py --top tpf_bank --out $(BUILD)/handoff/scan_map_tpf_bank.txt $(SCAN_BANK_NETLIST)
	scripts/scan_map.py --top tpf --out $(BUILD)/handoff/scan_map_tpf.txt $(scan_netlists)

# The map must reject a cut chain, an overlong one, mixed clocks and a chain
# that ends on a synchroniser.
scan-map-fault: $(scan_netlists)
	tests/cases/scan_map_faults.py --work $(BUILD)/scan/map_fault $(scan_netlists)

# Shift simulation of both levels
scan-sim: $(scan_netlists)
	mkdir -p $(BUILD)/scan
	scripts/scan_sim.py --top tpf --work $(BUILD)/scan/sim --threads $(SCAN_THREADS) $(scan_netlists) | tee $(BUILD)/scan/sim.log

# One link cut inside the bank, which breaks chain 2 of every bank, and two
# flops of chain 20 with their scan inputs exchanged. Exactly those five
# chains must fail.
scan_fault_chains := 2 6 10 14 20
scan-sim-fault: $(scan_netlists)
	mkdir -p $(BUILD)/scan
	if scripts/scan_sim.py --top tpf --work $(BUILD)/scan/sim_fault --threads $(SCAN_THREADS) \
	    --fault cut:2:100 --fault swap:20:10 $(scan_netlists) > $(BUILD)/scan/sim_fault.log; then \
	  cat $(BUILD)/scan/sim_fault.log; echo "scan_sim passed a broken netlist"; exit 1; fi
	cat $(BUILD)/scan/sim_fault.log
	failed=$$(awk '/^scan_sim: chain .* FAIL/ {print $$3}' $(BUILD)/scan/sim_fault.log | xargs); \
	  if [[ "$$failed" != "$(scan_fault_chains)" ]]; then \
	    echo "scan_sim failed chains '$$failed', expected '$(scan_fault_chains)'"; exit 1; fi
	@echo "scan_sim rejects the broken chains $(scan_fault_chains) and passes the rest"

.PHONY: scan-map scan-map-fault scan-sim scan-sim-fault
