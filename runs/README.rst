Runs
====

One row per flow run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, 10% on the SRAMs' typical views and 30 ps setup uncertainty, from placement
parasitics unless the stage says otherwise, so every figure here is an estimate. Hold is at the
fast corner. Overflow is the global router's total. DRC is the detailed router's count and, for a
full sign-off, the result of its drc check.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - 001
     - tpf_bank
     - placement, trial global route
     - +10.5 ps
     - 0
     - -14.7 ps (ideal clock)
     - 0
     - not routed
     - 138.8 x 94.2 um core, 57%
   * - 002
     - tpf_bank
     - clock tree
     - -68.9 ps
     - -2,127 ps
     - +8.9 ps
     - not run
     - not routed
     - 138.8 x 94.2 um core
   * - 003
     - tpf_bank
     - clock tree
     - +0.5 ps (placed +11.1 ps)
     - 0
     - +7.4 ps
     - 0 at placement
     - not routed
     - 143.2 x 97.2 um core
   * - 004
     - tpf
     - placement, global route (CUGR)
     - -189.3 ps
     - -118 ns
     - -5.7 ps (ideal clock)
     - 242,921
     - not routed
     - 312.0 x 315.9 um die, 71%
   * - 005
     - tpf
     - placement, global route (CUGR)
     - -51.1 ps
     - -781 ps
     - -2.0 ps (ideal clock)
     - 366,267
     - not routed
     - 302.8 x 310.9 um die, 71%
   * - 006
     - tpf_bank
     - GDS, full sign-off
     - +2.5 ps
     - 0
     - -2.9 ps (FF, one endpoint)
     - 0
     - 0 router violations, drc passed
     - 14,474 um2 die
   * - 007
     - tpf
     - placement, global route (CUGR), trial tree
     - -5.5 ps (tree: -71.4 ps)
     - -11.9 ps
     - -5.4 ps (tree: -72.8 ps)
     - 342,338
     - not routed
     - 302.8 x 310.9 um die
   * - 008
     - tpf_bank
     - GDS, full sign-off
     - +7.0 ps
     - 0
     - +3.6 ps
     - 0
     - 0 router violations, drc passed
     - 14,474 um2 die
   * - 009
     - tpf
     - placement, global route (CUGR)
     - -2.2 ps
     - -2.2 ps
     - not taken
     - 277,778
     - not routed
     - 302.8 x 340.6 um die
   * - 010
     - tpf
     - tree, global route (CUGR), detailed route stopped
     - -3.0 ps (tree: -18.6 ps)
     - -21.2 ps (tree: -96.1 ps)
     - -3.3 ps (tree: +14.0 ps)
     - 527,018 (with the tree: 547,167)
     - 156,556 at 30% of the first pass
     - 302.8 x 344.9 um die
   * - 011
     - tpf_bank
     - full sign-off of run 008's database: SIGNOFF PASS
     - +7.0 ps
     - 0
     - +3.6 ps
     - 0
     - 0 router violations, drc passed
     - 14,474 um2 die
   * - 012
     - tpf
     - tree, global route (CUGR, M2 in use), detailed route stopped in its fourth pass
     - -3.8 ps (tree: -51.6 ps)
     - -3.8 ps (tree: -3,774 ps)
     - -3.5 ps (tree: -0.9 ps)
     - 21,779 (with the tree: 24,649)
     - 95,807 after three passes, not converging
     - 302.8 x 344.9 um die
   * - 013
     - tpf
     - tree, global route (CUGR), detailed route stopped in its eighth pass
     - -46.1 ps (tree: -107.9 ps)
     - -482 ps (tree: -1,776 ps)
     - -6.3 ps (tree: +11.8 ps)
     - 1,931 (with the tree: 2,008)
     - 1,884 after seven passes, converging slowly
     - 302.8 x 344.9 um die
   * - 014
     - tpf
     - detailed route (24 violations after 12 passes); final report stopped (PSM-0069, the lowest row without VSS)
     - -26.8 ps (tree: -28.1 ps)
     - -122 ps (tree: -1,849 ps)
     - -3.8 ps (tree: +5.0 ps)
     - 144 (with the tree: 178)
     - 24 (M5 spacing, return pins beside a VSS strap)
     - 302.8 x 344.9 um die
   * - 015
     - tpf
     - GDS, full sign-off: SIGNOFF FAIL (slack, electrical, ir, routing; structure and crossings passed once listed)
     - -14.0 ps (tree: -36.1 ps; routed, sign-off: -1,228.5 ps)
     - -48 ps (tree: -1,454 ps; routed: -100.6 ns)
     - -5.7 ps (tree: +16.2 ps; routed, sign-off: -33.9 ps)
     - 172 with the tree
     - 3 router violations, drc passed
     - 302.8 x 344.9 um die, 104,430 um2
   * - 016
     - tpf
     - GDS, full sign-off: SIGNOFF FAIL (drc, clocks, levels; slack and electrical open)
     - -19.4 ps (tree: -9.2 ps; routed, sign-off: -248.4 ps)
     - -68 ps (tree: -159 ps; routed: -9.29 ns)
     - -4.4 ps (tree: -44.3 ps, repaired on the global route; routed, sign-off: +7.6 ps)
     - 260 with the tree
     - 0 router violations, drc 56 (M7.W.2)
     - 302.742 x 344.908 um die, 104,418 um2
   * - 017
     - tpf
     - detailed route (12 passes); no finish or sign-off
     - -13.0 ps (tree: -25.7 ps; routed, ECO stage's extraction: -1,023.2 ps)
     - -43.8 ps (routed: -42.4 ns)
     - -34.4 ps after the tree, +20.0 ps repaired on the global route (routed, FF: -6.5 ps)
     - 546 with the tree
     - 16 router violations
     - 302.742 x 344.908 um die
   * - 018
     - tpf
     - ECO stage on run 017's routed top: repair rounds done, detailed route stopped in pass 3 (DRT-1231)
     - routed input -1,023.2 ps (ECO extraction); after the rounds -54.0 ps (estimates)
     - -42.4 ns; after the rounds -54.0 ps
     - FF -6.5 ps; after the rounds +20.0 ps
     - 655 (global route of every net)
     - 2,812 violations left in pass 3
     - 302.742 x 344.908 um die
   * - 019
     - tpf
     - GDS; sign-off without the ECO stage: crossings failed (entry added), slack, electrical and clocks open, drc not recorded
     - -36.3 ps (tree: -26.1 ps; routed, ECO extraction: -776.8 ps)
     - -171.9 ps (tree: -392 ps; routed: -10.3 ns)
     - -26.1 ps after the tree, +20 ps repaired on the global route (routed, FF: -0.0 ps)
     - 367 with the tree
     - 0 router violations after 9 passes
     - 302.742 x 344.908 um die
   * - 020
     - tpf
     - ECO stage on run 019, every net routed again: rounds done, route ended by a machine replacement
     - routed input -776.8 ps; after the func round -52.4 ps (estimates)
     - -10.3 ns; after the func round -76.1 ps
     - FF -0.0 ps; after the func round +20.0 ps
     - not measured
     - not reached
     - 302.742 x 344.908 um die
   * - 021
     - tpf_bank, tpf
     - clean-checkout ``make signoff`` at 1d29f76: bank SIGNOFF PASS; top routed, then signed off before its ECO stage (slack and electrical open, several checks not reported)
     - bank +7.0 ps; top -36.3 ps placed (tree: -26.1 ps; routed, sign-off: -866 ps)
     - top -171.9 ps placed (routed: -10.75 ns)
     - bank +3.6 ps; top shift -17.6 ps at SS
     - 367 with the tree
     - bank 2 (non-default spacing), drc passed; top 0 after 9 passes, drc not reported
     - 302.742 x 344.908 um die
   * - 022
     - tpf_bank
     - GDS, full sign-off with the clock pin's neighbouring tracks kept free: SIGNOFF FAIL (electrical), not adopted
     - +7.3 ps
     - 0
     - +3.1 ps
     - 0
     - 0 router violations, drc passed
     - 14,474 um2 die
   * - 023
     - tpf
     - ECO stage on run 021's routed top (every net routed again), finish and full sign-off: SIGNOFF FAIL, slack, electrical and clocks open; drc and levels failed only on stale pending rows
     - -591 ps at SS, sign-off (the stage's extraction: -500.4 ps; before it -776.8 ps)
     - -6.82 ns at SS
     - -12.0 ps at FF in shift (l2_rst_n); func +9.7 ps
     - 439 in the stage's global route
     - 0 router violations after 20 passes, drc passed (no M7.W.2 marker)
     - 302.742 x 344.908 um die
   * - 024
     - tpf_bank
     - route, GDS and full sign-off from run 021's tree, with the clock port net off the tree's non-default rule: SIGNOFF PASS, adopted
     - +4.6 ps
     - 0
     - +1.8 ps
     - 0
     - 0 router violations after 7 passes, drc passed
     - 14,474 um2 die
   * - 025
     - tpf
     - global route of run 021's tree with straight guides for the detoured strip nets, then the band's long nets routed alone (no detailed route)
     - not timed
     - not timed
     - 4 hold buffers on the global route
     - 367
     - not routed; 727 nets detoured, none of them strip nets (run 021: 750 and 23); 240 with the long nets alone
     - 302.742 x 344.908 um die
   * - 026
     - tpf
     - from synthesis with run 024's bank and split clock leaves; two detailed routes with the band's long nets routed alone stopped (all 4,895 in pass 1, the 527 detoured ones in pass 3), a third on the global route's own guides left 30,814 after pass 0 (run 021: 30,415) and ended with the session
     - -26.9 ps after the tree (placement wires)
     - not timed
     - +19.4 ps after the tree
     - 495
     - 47,179, 23,764 and 22,777 after passes 0 to 2 with the 527 long nets alone (run 021: 30,415, 7,237 and 5,557); 234 nets detoured with them
     - 302.742 x 344.908 um die
   * - 027
     - tpf_bank, tpf
     - from synthesis with the return stage register: bank rebuilt identical to run 024's; top routed, ECO stage, full sign-off (SIGNOFF FAIL on slack and electrical)
     - -24.4 ps placed; -6.1 ps after the tree; routed: -470.1 ps; sign-off after the ECO stage: -544.0 ps (stage inputs)
     - -102.1 ps placed; routed: -52.06 ns; sign-off: -26.97 ns
     - -19.4 ps after the tree; routed, FF: -2.0 ps; sign-off: +10.7 ps FF, shift -16.1 ps FF
     - 561
     - 1 after 12 passes; ECO stage 0 after 13 passes
     - 302.742 x 344.908 um die
   * - 028
     - tpf
     - trial from run 027's floorplan to a global route: each return stage register beside its multiplexer (not adopted)
     - -4.6 ps after the tree; global route, stage inputs: -129.0 ps (run 027: -330.6 ps)
     - not taken
     - -39.4 ps after the tree
     - 894
     - not routed
     - 302.742 x 344.908 um die
   * - 029
     - tpf
     - trial from run 027's synthesis to a global route: band 149.04 um (adopted)
     - -5.0 ps after the tree; global route, stage inputs: -305.3 ps
     - not taken
     - -42.4 ps after the tree
     - 138
     - not routed
     - 302.742 x 364.348 um die, 110,303 um2
   * - 030
     - tpf
     - from run 029's placement: bank lead 200 ps and counter SRAM lead 60 to 90 ps in the tree, global route reserve 10% on M2 to M5 and 5% on M6 and M7, detailed route; ECO stage started, not finished; clock and flat timing on the route's extraction
     - -7.3 ps after the tree; global route trial on run 029's tree, stage inputs: -93.7 ps (run 029: -305.3 ps); routed, ECO stage's extraction: -236.0 ps; flat: -204.8 ps
     - routed: -10.61 ns; flat: -14.26 ns
     - -42.3 ps after the tree; routed, FF: -5.9 ps; flat FF: -15.1 ps
     - 10
     - 0 after 11 passes (2 h 0 min)
     - 302.742 x 364.348 um die, 110,303 um2
   * - 031
     - tpf
     - from run 030's placement with the tree stage's own hold pass, to the global route step (no detailed route)
     - -7.3 ps after the tree
     - not taken
     - +18.8 ps after the tree (run 030: -42.3 ps); global route step 7 min (run 030: 54 min)
     - 7
     - not routed; 645 nets detoured
     - 302.742 x 364.348 um die, 110,303 um2
   * - 032
     - tpf, tpf_bank
     - both levels from synthesis with the three RTL repairs; top routed, finished without the ECO stage, full sign-off (SIGNOFF FAIL, 23 passed; the top carried the placed bank's abstract)
     - -9.4 ps after the tree; sign-off -96.1 ps (TT +56.9, FF +119.2); flat -127.9 ps
     - sign-off -2.96 ns; flat -3.82 ns
     - +19.2 ps after the tree; sign-off +5.8 ps FF (shift removal -44.5 ps, since cut); flat FF -3.8 ps
     - 9
     - 0 after 7 passes (58 min 44 s); drc pass, lvs 6 shorts (abstract)
     - 302.742 x 364.348 um die, 110,303 um2
   * - 033
     - tpf
     - run 032's top again from synthesis on the routed bank's abstract; routed, finished without the ECO stage, full sign-off (SIGNOFF FAIL, 26 passed; routing failed on one marker)
     - -14.6 ps after the tree; sign-off -117.0 ps (TT +55.5, FF +117.5); flat -99.5 ps
     - sign-off -1.68 ns; flat -2.78 ns
     - +18.6 ps after the tree; sign-off +12.9 ps FF, shift met; flat FF -4.0 ps
     - 6
     - 1 after 9 passes (58 min 34 s); drc and lvs pass
     - 302.742 x 364.348 um die, 110,303 um2
   * - 034
     - tpf
     - ECO stage on run 033's route, markers step (one via capped at u_bank0's pin edge), finish, full sign-off (SIGNOFF OPEN, 27 passed; slack and electrical open)
     - ECO extraction -117.0 to -20.1 ps; sign-off -20.1 ps (TT +99.4, FF +154.8); flat -88.9 ps
     - sign-off -0.12 ns; flat -0.81 ns
     - sign-off +16.3 ps FF, shift met; flat FF -4.4 ps
     - 11 on the ECO stage's global route, whose guides only the 1,603 changed nets took
     - 1 after 20 passes (51 min 50 s), capped by the markers step; routing, drc and lvs pass
     - 302.742 x 364.348 um die, 110,303 um2

Records: ``001-bank-first-placement.rst``, ``002-bank-first-tree.rst``,
``003-bank-plain-enables.rst``, ``004-top-first-placement.rst``, ``005-top-real-views.rst``,
``006-bank-first-route.rst``, ``007-top-crossbar-lifted.rst``, ``008-bank-second-route.rst``,
``009-top-band-130.rst``, ``010-top-crossbar-above-ports.rst``, ``011-bank-signoff-pass.rst``,
``012-top-first-route.rst``, ``013-top-spread.rst``, ``014-top-plain-channels.rst``,
``015-top-routed.rst``, ``016-top-straight-strip.rst``, ``017-top-long-nets.rst``,
``018-top-eco.rst``, ``019-top-strip-unbuffered.rst``, ``020-top-eco-route-all.rst``, ``021-clean-signoff.rst``,
``022-bank-clock-pin-clearance.rst``, ``023-top-eco-full-route.rst``, ``024-bank-clock-port-net.rst``, ``025-top-straight-strip-guides.rst``,
``026-top-leaf-split-long-nets.rst``, ``027-top-return-stage.rst``, ``028-top-stage-beside-mux.rst``,
``029-top-band-149.rst``, ``030-top-grt-reserve.rst``, ``031-top-tree-hold.rst``,
``032-top-repairs.rst``, ``033-top-routed-abstract.rst``, ``034-top-eco-stage.rst``.

``signoff.csv`` holds the figures of the last full sign-off of each level, written by
``signoff run CONFIG --record`` (the bank's from run 032's build, the same bank as run 024's,
before it from runs 030, 024 and 008; the top's from run 034, after the ECO stage, before it
from runs 033, 032, 027, 023 and 016).
