Bank, first routed database and full sign-off
=============================================

The bank went through its tree, routing, fill and GDS (``make tpf_bank-final``)
with the flow as in run 003 and the RTL as in run 005, then through a full
``signoff run signoff/tpf_bank.toml``.

Routing
-------

Detailed routing took 27 iterations and ended with no violation. The flow's
own drop analysis read 0.73% on VDD.

Sign-off
--------

=============  =======================================================================
check          result
=============  =======================================================================
slack          setup +2.5 ps; hold -2.9 ps at FF, one endpoint, ``scan_in[0]`` to a
               queue flop's SI, in every mode
electrical     ``scan_in[0]`` and ``scan_in[1]`` reach logic with no port buffer
ir             VDD 0.68%, VSS 0.51% (limit 0.5%), worst at the root clock buffer
design         the bench reaches inside the design at four places (``dut.u_reqpath``)
gatesim        every run from random starts fails on an RTL assertion of the
               crossbar that fires before the reset has acted
record         no row in ``runs/signoff.csv`` yet
others         lock, placement, grid, macros, size, structure, parasitics, equiv,
               corners, crossings, rtl, lvs, routing, drc, bench, coverage, power,
               exceptions, constrained, clocks, sdc and mutants pass
=============  =======================================================================

Figures from that run: 14,658 cells at synthesis, die 14,474 um2, cell area
2,440 um2, wire 137 mm, power 32.0 mW.

Causes and fixes
----------------

- The chains are stitched after the flow buffers the ports, so the first
  flop of two chains hung straight on its pin. Both levels now buffer every
  unbuffered scan input before the tree (``scripts/scan_port_buffers.tcl``),
  which also gives the hold path its delay.
- The M5 straps stood 5.4 um apart. They now stand 2.7 um apart.
- The bench and its assertion handling are being changed so that it reads
  ports only and judges nothing before reset.

The bank is rerun from its floorplan with these changes (run 008).
