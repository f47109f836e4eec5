ECO stage on run 021's routed top, every net routed again
=========================================================

Run 021 built both levels from a clean checkout of commit ``1d29f76`` and stopped after the
top's detailed route. This run went on in the same checkout and build folder, which the stage
hashes kept (the later commits up to ``0b431e8`` change only documents): ``make tpf-eco``,
``make tpf-final``, ``make signoff-tpf`` (``signoff run -j 12 --record``), then the hand-off
views, the layout picture and the own checks, each a step of ``make signoff``. The bank is run
021's. The ECO stage ran with its committed settings: 14 threads for extraction and route, 4
for each repair and report session, rounds in func, mbist and shift, setup repaired with 15 ps
in hand, every net routed again on one global route (``ECO_ROUTE_ALL``), up to 20 passes.

The ECO stage
-------------

The stage took 3 h 42 min (06:31 to 10:13): extraction 1.5 min, the func round 45 min, mbist
13, shift 6, the route 2 h 26 min (its global route with the strip nets' own guides 5 min, the
detailed route 20 passes: 26,742, 8,175, 6,537, 656, 111, 18, 12, 12, 5, 5, 5, 4, 4, 4, 3, 3, 3,
3, 2 and 0 violations, about 38 GB), extraction and the reports 11 min. Figures from
``eco_figures.log`` (OpenSTA, 5% OCV, the SDC's uncertainty, the stage's own extraction):

=========================  ======================  ======================  ======================
figure                     before (run 021         after the rounds,       after the route,
                           routed)                 estimates for changes   extracted
=========================  ======================  ======================  ======================
func setup, SS             -776.8 ps (TNS -10.3    -52.4 ps (TNS -76.1     -500.4 ps (TNS -4.84
                           ns)                     ps); mbist round -45.9  ns)
func setup, FF             -366.8 ps               +99.4 ps                -185.4 ps
hold, SS / FF              -0.9 / -0.0 ps          +35.3 / +20.0 ps        +28.5 / +9.7 ps
shift hold, SS / FF        -16.3 / -17.0 ps        +28.5 / +6.6 ps         +25.4 / +5.0 ps
slew misses, SS / FF       1,120 / 669             371 / 235               822 / 548
load misses                1                       0                       0
cells                      none                    783 added, 890          the same
                                                   resized, 3 removed
router violations          0                       not routed              0 after 20 passes
=========================  ======================  ======================  ======================

The rounds repeat run 020's to the last digit (func: 756 added, 702 resized, 2 removed, 2,345
nets; mbist: 21 added, 188 resized, 1 removed; shift: 6 hold buffers), so the stage repeats at
its pinned thread counts.

The full route undid most of the gain. Its global route detoured the nets again: on the
stage's guides (``make detours-tpf`` on ``routed.odb``), 833 of 71,986 nets are detoured, 50 of
them strip nets (the stage's route took the strip guides of commit ``1d29f76``, before the
straight guides of run 025). The worst are the fill bus nets from both south banks' pins to one
buffer, 3-pin nets of 148 um span with 400 to 500 um of guides (``net39644``, 499 um), and strip
nets such as ``net28808`` (440 um for 165 um). The worst slews after the route are on the
detoured nets: ``wire37061/A`` 1.85 ns at SS, 108 of the 822 on ``tp_ret_data`` registers. The
repair rounds had judged those nets on placement estimates, which a detour does not have.

So the ECO stage works as a stage (it repeats, routes to zero violations and is in ``make
signoff``), but on this layout it cannot close setup, since the global route of its own result
detours the nets it repaired. The cure is before the global route: the straight strip guides
and the band's long nets routed alone (run 025), which the stage's route takes too.

Sign-off
--------

``make signoff-tpf`` (``signoff run -j 12 --record``, 53 minutes) on the finished top:

.. code-block:: text

   fail setup/func/SS: -0.5908 ns (at least 0), u_bank2/ret_data[279] to u_reqpath/u_xbar/tp_ret_data[279]$_DFF_P_/D; 154 of 17644 endpoints miss, by 6.821 ns in all
   fail output_setup/func/SS: -0.002349 ns (at least 0), u_reqpath/u_xbar/tp_ret_tag[61]$_DFF_P_/QN to scan_out[22]; 1 of 2251 endpoints miss
   fail setup/func/TT: -0.3591 ns (at least 0), u_bank2/ret_data[279] to u_reqpath/u_xbar/tp_ret_data[279]$_DFF_P_/D; 3 of 17644 endpoints miss
   fail setup/func/FF: -0.22781 ns (at least 0), u_reqpath/u_xbar/g_check[1].expected[0]$_SDFF_PP0_/QN to u_reqpath/u_xbar/tp_ret_data[279]$_DFF_P_/D; 1 of 17644 endpoints miss
   fail hold/shift/TT: -0.003046 ns (at least 0), l2_rst_n to u_l2_reset_sync/u_sync/meta$_DFF_P_/D; 1 of 25063 endpoints miss
   fail hold/shift/FF: -0.012004 ns (at least 0), l2_rst_n to u_l2_reset_sync/u_sync/meta$_DFF_P_/D; 1 of 25063 endpoints miss
   fail slew/func/SS: 822 pins over; worst wire37061/A 1.853 ns (at most 0.32), place32828/A 1.017 ns (at most 0.32)
   fail slew/func/TT: 624 pins over; worst wire37061/A 1.795 ns (at most 0.32)
   fail slew/func/FF: 548 pins over; worst wire37061/A 1.769 ns (at most 0.32)
   fail slew/func/TT (clocks): 108.71 ps (at most 60), u_fill/fill_data[221]$_DFF_P_/CLK; 7 of 7397 pins over
   FAIL  drc          3 of 4 items passed: nothing fails under the pending row tpf:drc: remove the row
   FAIL  levels       1 of 2 items passed: nothing fails under the pending row tpf:levels: remove the row
   SIGNOFF FAIL tpf (not signed off): 23 passed; failed: drc, levels; open: slack, clocks, electrical

mbist gives the same as func. The worst path climbs from ``u_bank2``'s return pin through the
crossbar to ``place28809``, whose net to ``wire37061`` is the strip net ``net28808`` that the
stage's global route sent 440 um for 165 um of span (85.7 fF, 1.85 ns of slew, 0.91 ns in the
next buffer).

==========================  ==========================  ==========================
figure, sign-off            run 021, before the stage   run 023, after the stage
==========================  ==========================  ==========================
setup SS / TT / FF          -866 / -578 / -442 ps       -591 / -359 / -228 ps
endpoints missing, SS       186 (TNS -10.75 ns)         154 (TNS -6.82 ns)
slew misses SS / TT / FF    1,120 / 788 / 669           822 / 624 / 548
load misses, SS             1                           0
shift hold                  -17.6 ps at SS              met at SS, -3.0 ps TT, -12.0 ps FF
test output setup, SS       -115 ps (scan_out[16])      -2.3 ps (scan_out[22])
clock slew, TT              not reported                108.7 ps on 7 pins (limit 60)
static IR drop VDD / VSS    0.58% / 0.72%               0.82% / 1.47% (limit 2.5%)
drc                         not reported                passed: no M7.W.2 marker on the
                                                        split straps (217 of 1,085 windows)
levels                      not reported                passed
power, func workload        not recorded                178.98 mW
==========================  ==========================  ==========================

The drc and levels checks failed only on their pending rows, which no longer hold anything: the
M7 strap split of commit 265a040 cleared M7.W.2 (run 016: 56 markers), and the bank's sign-off
report matches the RTL. Both rows are removed. Lock was not applicable in this checkout (it has
no locked limits beside it); ``signoff lock`` in the project says LOCK PASS.

Own checks
----------

Run after the sign-off in the same checkout, in four lanes side by side (the steps of ``make
signoff`` after the top's sign-off; ``make handoff`` in one lane, then ``scan-map`` and
``handoff-maps-fault`` after it). The layout picture came from the command of ``make
layout-picture`` (``scripts/gds_image.py`` on the final GDS, M1 to M6 dimmed) run by hand on the
same GDS while the sign-off ran; the last own check ended at 11:59:

- passed: ``handoff`` (every view of both levels; ``handoff-maps``: "macro map: 20 rows, 20
  macros in the databases", the bank's budgets 27 rows and the top's 35 rows matching 10,908 and
  28,404 applied port delays), ``handoff-maps-fault``, ``scan-map``, ``design-checks`` of both levels (SLVT share 18.6% of the top's logic cells and 23.5%
  of the bank's, cap 35%; BIST signals into every bank), ``test-mux`` (4 SRAMs of the top),
  ``ir-sum`` (VDD 0.23% + 0.82% = 1.04%, VSS 0.30% + 1.47% = 1.77%, against 3%), ``scan-entry``
  and its failing case, ``scan-sim`` (25 of 25 chains shift), ``reset-xsim``, ``check-routed``;
- failed, ``flat-timing`` (slack over both levels, extracted):

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  result
   func   SS        -583.0      -9311.0       23.2          0.0  FAIL
   func   FF        -227.8       -227.8       -2.1        -24.5  FAIL
   shift  SS         782.9          0.0       12.3          0.0  PASS
   shift  FF         888.1          0.0      -11.0        -62.2  FAIL
   func   SS    traversal agreed 540         -103.1       33.7  FAIL
   func   SS    L2        agreed 540          -90.7       65.9  FAIL
   func   FF    traversal agreed 290           75.3       23.0  PASS
   func   FF    L2        agreed 290          157.7       14.0  PASS

- failed, ``clock-tree`` (late arrivals from ``clk`` over both levels, extracted):

.. code-block:: text

   FAIL clk      SS     19670 sinks, insertion  588.1 ps (cap 590), skew  114.2 ps (cap 100), shortest  473.9 ps
   PASS port traversal SS     2369 registers on clk, arrival  517.0 to  564.5 ps, mean  550.6 ps, agreed 540 ps (window 490 to 590)
   PASS port L2        SS      647 registers on clk, arrival  519.7 to  559.1 ps, mean  539.3 ps, agreed 540 ps (window 490 to 590)
   PASS clk      FF     19670 sinks, insertion  379.0 ps (cap 590), skew   87.1 ps (cap 100), shortest  292.0 ps
   FAIL port traversal FF     2369 registers on clk, arrival  313.5 to  353.2 ps, mean  322.8 ps, agreed 290 ps (window 240 to 340), 79 outside
   FAIL port L2        FF      647 registers on clk, arrival  317.8 to  348.7 ps, mean  333.8 ps, agreed 290 ps (window 240 to 340), 121 outside

The banks no longer lead the top (their flops at 537 to 573 ps at SS, against 445 to 483 ps in
run 016); the skew at SS now runs from the top's counter SRAMs (473.9 ps) to its latest flops
(588.1 ps). At FF the port registers lie up to 13 ps after the agreed window.
