Both levels from a clean checkout
=================================

``make signoff`` from a clean checkout of commit ``1d29f76``, with ``build/`` linked to an empty
folder, on a freshly replaced machine. It rebuilt the bank to GDS, wrote its views, signed it off
beside the top's flow, and built the top through its detailed route. The top's ECO stage, its
finish and sign-off and the own checks were not reached in the session, because the stages ran
about twice as long as on the machine of runs 019 and 020 (top synthesis 8.2 minutes against 2.8,
the tree stage 44.7 against 22.8). The run was stopped after the top's detailed route, and the
routed top was then finished and signed off without the ECO stage (``make tpf-final ECO_tpf=0``,
``make signoff-tpf ECO_tpf=0``), as run 019 was.

Bank
----

===================================  =============================================
figure                               run 021
===================================  =============================================
sign-off                             SIGNOFF PASS, 26 checks passed
setup / hold, all modes and corners  +7.0 / +3.6 ps (run 011: the same)
static IR drop, VDD / VSS            0.23% / 0.30% (limit 0.5%)
router violations                    2 after 64 passes (clock non-default spacing)
drc, lvs                             passed, passed
flow time, synthesis to GDS          about 90 minutes on 4 threads, route 69 min
sign-off time                        31 minutes, beside the top's flow
===================================  =============================================

The bank's figures equal run 011's to the last digit, so the bank's flow repeats on this
machine. The two router markers are run 022's subject. Sign-off's routing check holds nets with
a non-default rule to the LEF's spacing, and passed.

Top
---

Through the global route the top repeated run 019 exactly: 1,409 long-net buffers on 890 nets,
placed setup -36.3 ps (TNS -171.9 ps), after the tree -26.1 ps (EnTNS -392.0 ps), 6,542 hold
buffers, CUGR overflow 367 and 4 hold buffers on the global route.

The detailed route took two hours on 14 threads (39.7 GB peak) and ended clean after 9 passes
(30,415, 7,237, 5,557, 565, 67, 23, 14, 14 and 0 violations; run 019: 26,564 to 0 in 54 minutes).

On the global route, 750 of 71,206 nets have guides longer than 1.5 times their pins' span plus
20 um (each guide box counted less one gcell), 23 of them among the 2,412 strip nets. The strip
nets so detoured are two-pin nets from a buffer at the band's south edge (about y = 118 um) to a
``tp_ret_data`` register in the strip, the worst ``net37703`` (613 um of guides for 169 um of
span) and ``net29547`` (536 for 174). The worst band nets lie along the same edge, just above
the south banks' pins at y = 115.7 um: the fill bus from both south banks' pins to one buffer
(``net39306``, 503 um for 148) and the crossbar's bank-return nets from four multiplexers to a
buffer 140 um away (``u_xbar/net35895``, 417 um for 147). Over the banks only M7 runs, so every
horizontal offset of these nets falls on that edge or in the strip.

Sign-off of the routed top, before the ECO stage
------------------------------------------------

``signoff run -j 12`` on the routed top, finished without the ECO stage. The checks that
reported before the session's end:

- passed: size, placement, design, structure, equiv, bench, crossings (with the scan inputs'
  new entry), coverage, grid, parasitics, gatesim, corners, macros, mutants, power, lvs, ir
  (VDD 0.58% and VSS 0.72% in the tool's log, against 2.5%), rtl;
- open: slack (41 of 54 items) and electrical (1 of 19);
- not reported: clocks, drc, routing, sdc, exceptions, constrained, levels. They were still
  running when the session had to land, so this run gives no drc result for the M7 strap split.

.. code-block:: text

   fail setup/func/SS: -0.866 ns (at least 0), u_bank1/ret_data[22] to u_reqpath/u_xbar/tp_ret_data[1558]$_DFF_P_/D; 186 of 17644 endpoints miss, by 10.75 ns in all
   fail output_setup/func/SS: -0.11522 ns (at least 0), u_reqpath/u_xbar/tp_ret_data[254]$_DFF_P_/QN to scan_out[16]; 6 of 2251 endpoints miss
   fail hold/shift/SS: -0.017632 ns (at least 0), l2_rst_n to u_l2_reset_sync/u_sync/meta$_DFF_P_/D; 1 of 25063 endpoints miss
   fail slew/func/SS: 1120 pins over; worst u_reqpath/u_xbar/tp_ret_data[1558]$_DFF_P_/D 2.484 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst place29548/Y 109.5 fF (at most 92.16)

=========================  ========================  ======================
figure, sign-off           run 016                   run 021, before ECO
=========================  ========================  ======================
setup, func and mbist, SS  -248.4 ps, 207 endpoints  -866 ps, 186 endpoints
setup TT / FF              -78.9 / +5.2 ps           -578 / -442 ps
slew misses SS / TT / FF   1,277 / not recorded      1,120 / 788 / 669
load misses, SS            22                        1
shift hold, SS             -1.4 ps (reg_rst_n)       -17.6 ps (l2_rst_n)
output setup, SS           -37 ps (scan_out[21])     -115 ps (scan_out[16])
=========================  ========================  ======================

The worst setup and slew are on the detoured strip nets above, which run 016 routed straight
(its strip had no long-net buffers). The ECO stage on this layout (run 020) took func from -777 to
-52 ps at SS on estimates but cannot straighten a detour. The cure has to come before the global
route: the buffers that the platform's resize step and the placed repair put on strip nets at the
band's south edge, and the crossing of the band's edge above the south banks' pins.
