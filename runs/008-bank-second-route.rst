Bank, second routed database
============================

The bank of run 006 with two changes from its sign-off: M5 straps every
2.7 um instead of 5.4 um, and a port buffer on every scan input that the
stitch left unbuffered (``scripts/scan_port_buffers.tcl``, before the tree).
``make tpf_bank-final``, then ``signoff run signoff/tpf_bank.toml``.

============================  =================  =================
figure                        run 006            run 008
============================  =================  =================
setup slack, worst corner     +2.5 ps            +7.0 ps
hold slack, worst corner      -2.9 ps            +3.6 ps
IR drop VDD / VSS             0.68% / 0.51%      passes (limit 0.5%)
flow's own drop report        0.73%              0.27% / 0.34%
router violations             0                  0
wire length                   137 mm             140 mm
power, workload               32.0 mW            32.0 mW
cell area                     2,440 um2          2,460 um2
============================  =================  =================

The router stayed at two violations from its 16th to its 60th pass and
ended with none. Sign-off passed every check but two:

- gatesim, 23 of 24: the final netlist's ``test=random seed=1`` from the
  random start ``seed2`` failed at cycle 4497 ("fetch of treelet 33631e
  granted at cycle 4473 without a live crossing"). The same run passes from
  zeros, from the other starts and on the synthesised netlist. The design was
  right: the reference model judged a QUEUE event before it had seen an
  eviction still held in the AR stage's second entry while ARREADY was low.
  The model was fixed (``56849e5``), and the bank's gate simulation then
  passed 24 of 24.
- record: no row in ``runs/signoff.csv`` yet (written by a second run with
  ``--record``).

Electrical, slack, ir, drc, lvs, routing, power, crossings, equivalence and
the bench at the bank's level pass.
