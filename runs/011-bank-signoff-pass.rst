Bank, full sign-off passed
==========================

The routed bank of run 008, unchanged (its stages' hashes held), signed off
again after the reference model's fix at ``56849e5``:
``make signoff-tpf_bank``, that is
``signoff run -j 4 --record signoff/tpf_bank.toml``, 25 minutes on 4 cores.

The tool's last lines::

    figures: ... synth_cells=14658 die_area_um2=14474 core_area_um2=13920 cell_area_um2=2459.6
      wire_length_um=1.3988e+05 power_mw=32.019 period_ns=1 setup_slack_ns=0.007043
      hold_slack_ns=0.0036 timed_endpoints=24903 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS tpf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ========  ========  ========
slack by mode and corner    SS        TT        FF
==========================  ========  ========  ========
setup, func and mbist       +7.0 ps   +90.1 ps  +117.2 ps
hold, func and mbist        +21.4 ps  +13.4 ps  +3.6 ps
setup, shift (10 ns)        +4.39 ns  +4.52 ns  +4.57 ns
hold, shift                 +21.4 ps  +13.4 ps  +3.6 ps
clock arrival (mean)        252 ps    187 ps    151 ps
==========================  ========  ========  ========

Port skew 16 ps at SS (limit 50 ps), clock slew 26 ps at TT. IR drop 0.30%
(VSS) and 0.23% (VDD) against 0.5%. Power on the workload 32.0 mW at TT
(23.4 mW of it in the SRAMs). DRC and LVS pass; 0 router violations.
Gate simulation passes 24 of 24 (synthesised and final netlists, twelve
tests each, from four starting states). Bench 256 bytes a cycle, node
latency 6, fetch latency 5; lines and branches 100% at this level; mutants
90% (27 of 30) and control mutants 100%.

The figures in ``runs/signoff.csv`` are those of run 008; the rewrite
changed none.
