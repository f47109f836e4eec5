Both levels from synthesis with the return stage register
=========================================================

Run 027 builds both levels from synthesis with the return stage register after the crossbar's
multiplexers (commit ``9f91715`` on its branch, merged as ``e73f544``), in a build folder of its
own, through the top's detailed route. The stage was the change that the freeze allows once six
physical attempts on the routed return path had missed (runs 017 to 026). Before it, one cycle
carried a bank's staging register through the band's wires to the multiplexer and across the
south bank row to the strip, which missed setup by 591 ps at SS after the ECO stage (run 023).

The bank
--------

The package change (ten top scan chains) reaches the bank's stage hashes, so the bank was built
again. Its netlist, abstract and three Liberty views are byte for byte those of run 024, which
signed off; only the GDS header differs. Run 024's sign-off therefore stands for it.

The top to the tree
-------------------

=================================  ==========================  ==========================
figure                             run 026 (no stage)          run 027
=================================  ==========================  ==========================
cells after synthesis              44,742                      49,067
flops                              7,397                       9,557
``clk`` scan chains                8                           10, of 948 flops each
placed setup, func, SS             not taken                   -24.4 ps (TNS -102.1 ps)
delay buffers of the trunk         323                         281
mean register arrival, SS          536.2 ps                    535.9 ps
tree stage's hold buffers          6,696 (8,030 endpoints)     11,465 (9,174 endpoints)
after the tree, setup / hold       -26.7 / +20.0 ps            -6.1 / -19.4 ps
=================================  ==========================  ==========================

The stage adds 2,160 flops (the 2,136 of the stage and 24 for the reads completed at the pin),
and 2,150 inverters, since the kit's flop has only an inverted output. The crossbar's step after
global placement lifted 3,600 of its cells from the strip into the band, the stage registers
among them, so each stage register sits at the bottom of the band above its return register.
The tree stage's hold repair stopped at its buffer limit with 19.4 ps still missing on scan
inputs (``u_l2_link/stat_fetch`` SI); the repair on the global route then took hold to +20.0 ps
with 13 buffers (3,701 endpoints, worst -64.1 ps on the fill register's scan enables).

The global route
----------------

CUGR overflowed 561 (run 026: 495). The 2,421 strip nets took the guides of their own route and
none was left detoured. ``make detours-tpf`` on the route stage's global route:

.. code-block:: text

   detours: 79608 nets with two or more pins, 79608 with guides
   detours: 1103 detoured, 0 of them among 2421 strip nets
   u_reqpath/u_xbar/net31816                             no       129       552    5
   test_mode_tree_0_236560                               no       219       550   20
   net37483                                              no       148       502    3
   net24584                                              no       141       482    2

``net31816`` carries a bit of ``u_bank1``'s return from a buffer at x = 210 um to the four
ports' multiplexers of that bit at x = 82 um, ``net37483`` is the fill bus to both south banks,
and ``net24584`` runs from a buffer at x = 189 um to ``stage_data[248]`` at x = 48 um, the
stage's input along the band's bottom. A session that routes run 027's tree with the flow's
global route settings (CUGR, the same layer adjustments) and times func on the global route's
parasitics, before the strip nets take their own guides, gave setup -471.1 ps at SS (TNS
-40.1 ns): ``tp_ret_data[1185]`` -471 ps on a strip net that its own guides replace later, then
the stage's inputs (``stage_data[1538]`` -330.6 ps, ``stage_data[244]`` -294.3 ps), the residency
table's freed-slot registers (-309 ps) and the counter pipelines' ``read_blocked`` (-287 ps).

So the stage takes the wires over the south bank row off the bank's cycle, as design review row
RS1 expected, but not the band's detoured wires, because the stage sits at the band's bottom
above the strip and not beside its multiplexer. The next step is to hold each stage register
beside its multiplexer after global placement, so that the way along the band to the port's
quarter falls in the stage's own cycle.

The detailed route
------------------

The detailed router ran its 12 passes in 2 h 13 min on 14 threads (peak 39 GB), the first two
beside other runs:

==========  ==============  ==============
pass        run 021         run 027
==========  ==============  ==============
0           30,415          32,674
1           7,237           7,003
2           5,557           6,013
3           565             371
4 to 11     to 0 after 9    28, 4, 4, 1, 1, 1, 1, 1
==========  ==============  ==============

One marker is left, a Metal Spacing on M3 between ``bret_data[733]`` and ``u_bank1``'s
obstruction at (179.856, 115.754) um, on the bank's pin edge. The ECO stage routes the nets of
the route's own markers again.

Routed timing
-------------

The ECO stage's own extraction and report sessions on ``route.odb`` (commands of ``make
tpf-eco``, in a folder of their own, before any round), func and shift:

.. code-block:: text

   ECO before func slow setup wns -470.1 ps tns -52061.4 ps hold wns 8.4 ps slew 1822 cap 1
   ECO before func fast setup wns -76.2 ps tns -361.5 ps hold wns -2.0 ps slew 1448 cap 1
   ECO before shift slow setup wns 794.1 ps tns 0.0 ps hold wns -0.1 ps slew 1822 cap 1
   ECO before shift fast setup wns 892.8 ps tns 0.0 ps hold wns -7.3 ps slew 1448 cap 1

Against run 021's routed top (-776.8 ps, TNS -10.3 ns, 1,120 slew misses at SS) the worst path
is 307 ps better and the total far worse, because the stage's 2,136 inputs now end the band's
long paths. No return register in the strip is among the 40 worst endpoints. The worst path:

.. code-block:: text

   Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_reqpath/u_xbar/stage_data[1538]$_DFF_P_
        1    6.7   46.6  507.8  719.5 ^ u_bank3/ret_data[2] (tpf_bank)
        4   38.1  169.6   78.0  919.0 ^ u_reqpath/u_xbar/place30840/Y (BUFx3_ASAP7_75t_L)
        1   10.6  128.3  211.2 1130.2 ^ u_reqpath/u_xbar/_14455_/Y (AO221x1_ASAP7_75t_SL)
        1   86.1  289.1   79.2 1209.4 ^ place25341/Y (BUFx3_ASAP7_75t_L)
                 1462.0  490.0 1699.4 ^ u_reqpath/u_xbar/stage_data[1538]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               -470.1   slack (VIOLATED)

The multiplexer's output net, 86 fF from one BUFx3 to the stage at the band's bottom, costs
490 ps of wire and arrives with 1.46 ns of slew. It is the wire that the next step puts after the
stage. The next endpoints are the counter pipelines' ``read_blocked`` (-267 ps), ``u_bank3``'s
request inputs (``req1_tag[11]``, -254 ps) and the L2 address register (-190 ps).

The ECO stage's route on the route stage's guides
-------------------------------------------------

Run 023's ECO stage routed every net again on a global route of its own, which detoured nets
that its repair rounds had timed straight, and setup fell from -52.4 ps after the rounds to
-500.4 ps after the route. The stage now keeps the route stage's guides, which the routed
database still holds, for every net that the rounds did not change, and only the changed nets
take the guides of its own global route (``ECO_KEEP_GUIDES``, commit ``2ff24a5``). The same
commit fixed two faults that had stopped the stage on the bank: the guide session ran the bank's
clock port step, which stops on a database whose port net is already off the rule, and the port
hold step asked the bank for the top's reset ports.

Test: ``make eco-test BLOCK=tpf_bank ECO_THREADS=4 ECO_REPORT_THREADS=1 ECO_SETUP_MARGIN=0`` on
the bank's routed database of run 024, once with the new setting and once without. Setup repair
was off (the bank meets setup), and the rounds added the same 95 hold buffers (185 and 2 nets
changed) in both. Figures from ``eco_figures.log``:

=====================================  ==================  ==================  ==================
figure                                 before the stage    route on new        route on the route
                                                           guides for every    stage's guides for
                                                           net                 unchanged nets
=====================================  ==================  ==================  ==================
nets taking new guides                 -                   18,966              187
router violations by pass              -                   5,293, 684, 423,    5,408, 607, 415,
                                                           5, 1, 1, 0          3, 0
func setup, SS                         +5.5 ps             -16.6 ps (TNS       -1.0 ps (TNS
                                                           -244.0 ps)          -1.0 ps)
func setup, FF                         +111.7 ps           +74.3 ps            +104.8 ps
hold, SS / FF                          +17.2 / +2.1 ps     +31.9 / +4.7 ps     +30.6 / +6.8 ps
slew misses, SS                        0                   1                   0
=====================================  ==================  ==================  ==================

Both pass the stage's own check (hold met in every mode and corner, no router violation). The
top's ECO stage with the new setting has not run yet.

The top's ECO stage
-------------------

``make tpf-eco`` then ran on the routed database at commit ``f96bccb`` (14 threads for the
extraction and the route, 4 for each round), in 3 h 9 min. The rounds repaired on the extracted
wires, and 3,179 changed nets took new guides while the rest kept the route stage's. The router
ended with 0 violations after 13 passes (33,860, 7,979, 6,287, 463, 38, 8, 8, 2, 1, 1, 1, 1, 0;
1 h 52 min, peak 39.2 GB).

.. code-block:: text

   ECO round func before slow setup wns -470.1 ps tns -52061.4 ps hold wns 8.4 ps slew 1822 cap 1
   ECO round func repaired slow setup wns -42.3 ps tns -91.8 ps hold wns 27.2 ps slew 735 cap 0
   ECO cells added 956 resized 796 (outline or pins changed 285) removed 1
   ECO after func slow setup wns -494.5 ps tns -25377.4 ps hold wns 25.8 ps slew 1289 cap 0
   ECO after func fast setup wns -179.1 ps tns -638.0 ps hold wns 12.8 ps slew 1108 cap 0
   ECO after shift fast setup wns 892.8 ps tns 0.0 ps hold wns 12.8 ps slew 1108 cap 0

==============================  ======================  ======================
figure, func                    before the stage        after the stage
==============================  ======================  ======================
setup, SS                       -470.1 ps (TNS          -494.5 ps (TNS
                                -52.06 ns)              -25.38 ns)
setup, FF                       -76.2 ps                -179.1 ps
hold, SS / FF                   +8.4 / -2.0 ps          +25.8 / +12.8 ps
shift hold, FF                  -7.3 ps                 +12.8 ps
slew misses, SS / FF            1,822 / 1,448           1,289 / 1,108
capacitance misses              1                       0
==============================  ======================  ======================

Hold is met in every mode, shift included, and the total negative slack halves, but the worst
path does not move. The rounds counted setup at -42.3 ps on wires estimated for what they had
changed, and the changed nets then took the guides of CUGR again. The worst path after the stage
is the same bank return net as on the global route:

.. code-block:: text

   Startpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_reqpath/u_xbar/stage_data[1578]$_DFF_P_
        1    8.2   56.1  422.5  633.7 ^ u_bank1/ret_data[42] (tpf_bank)
        4  116.1   97.4   76.5  710.2 ^ u_reqpath/u_xbar/place31817/Y (BUFx4_ASAP7_75t_L)
        1    0.8  113.1  927.9 1638.1 ^ u_reqpath/u_xbar/_14358_/Y (AO22x1_ASAP7_75t_SL)
                               -494.5   slack (VIOLATED)

The round sized the buffer up from BUFx3 to BUFx4, so the net counted as changed and was routed
again on new guides, now 116 fF to the four multiplexers 128 um away, where the global route had
sent it up the band to the north banks' pin edge and back (``net31816``, 552 um of guides). Its
four multiplexer inputs carry the worst slews (2.30 ns). The next endpoints are stage inputs,
``u_bank3``'s and ``u_bank1``'s request tags (-414 ps), the counter pipelines' ``read_blocked``
(-251 ps) and the L2 address register (-210 ps). So the ECO stage cannot mend a detoured net
while its route takes CUGR's guides for every net it changes. The detours have to be fixed where
the guides are made (run 029).

Sign-off
--------

``make tpf-final`` (12 minutes) and ``make signoff-tpf`` ran on the ECO stage's database at
commit ``f96bccb``, in a checkout of its own, where the lock check found no lock to compare
(N/A); in the project's checkout ``--only lock`` passes. Timing from the run's reports:

====================  ================================  ==================  =====================
mode                  setup WNS, SS / TT / FF           hold WNS, SS / FF   slew misses, SS / FF
====================  ================================  ==================  =====================
func and mbist        -544.0 / -336.8 / -221.7 ps       +19.9 / +10.7 ps    1,289 / 1,108
shift                 +794.1 / +858.8 / +892.8 ps       +19.9 / -16.1 ps    1,289 / 1,108
====================  ================================  ==================  =====================

At SS 302 endpoints miss setup (TNS -26.97 ns), all behind the band's detoured nets, and
``scan_out[0]`` and ``scan_out[25]`` miss their func output budgets by 61.6 and 3.1 ps. No pin
is over the capacitance limit. The shift hold misses are 232 scan enable pins at FF, from
``scan_en`` (launched on ``reg_clk``) into the residency table and the fill register, which the
ECO stage's shift round read as met (+12.8 ps). The Makefile now gives ``scan_en`` the same port
hold buffers as the resets (not yet run). The clock check passes: the fill register's leaf, split
since commit ``aad4f92``, is inside the 60 ps clock slew limit at TT, and its pending row goes.
Static IR drop is 0.65% on VDD and 0.72% on VSS (run 023: 0.82% and 1.47%). Bench (12 runs),
gate simulation (24 of 24, the BIST case on the netlists included), coverage, mutants,
equivalence, crossings, routing, lvs, grid and power pass.

The verdict:

.. code-block:: text

   OPEN  slack        45 of 54 items passed, 1178 s
   OPEN  electrical   10 of 19 items passed, 1172 s
   FAIL  clocks       24 of 25 items passed, 3806 s
           fail pending/*: nothing fails under the pending row tpf:clocks: remove the row
   PASS  drc          3 of 3 items passed, 6516 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tpf_bank: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL tpf (not signed off): 24 passed; failed: clocks, levels; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The levels check fails because this run rebuilt the bank, whose GDS differs from run 024's in
its header, and the bank was not signed off again in this build. Its netlist, abstract and views
are those of run 024. The clocks failure is only the stale pending row, now removed.

The own checks ``make flat-timing clock-tree`` ran on the sign-off's netlist and extraction with
run 024's bank (``BANK_OUT`` of that run):

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  result
   func   SS        -585.1     -62581.6       10.4          0.0  FAIL
   func   FF        -253.8      -1181.9      -16.7     -13508.7  FAIL
   shift  FF         892.8          0.0      -16.1     -11943.3  FAIL
   func   SS    traversal agreed 540          -29.8       15.3  FAIL
   func   SS    L2        agreed 540          -52.7       76.9  FAIL
   FAIL clk      SS     21830 sinks, insertion  607.6 ps (cap 590), skew  143.7 ps (cap 100), shortest  463.8 ps
   FAIL clk      FF     21830 sinks, insertion  409.6 ps (cap 590), skew  119.6 ps (cap 100), shortest  290.0 ps

Flat hold at FF fails on the strip's return outputs, which the flat session counts from the
clock's mean arrival over both levels (333.8 ps at FF, with the banks' flops) rather than over
the top's flops alone. The clock over both levels is worse than run 023's (skew 114.2 ps at SS):
the tree stage delayed the bank pins by 82.6 ps with three buffers, which puts the banks' flops
at 570 to 608 ps at SS, while the top's SRAMs stay at 463.8 ps. The bank pins' delay has to be
set from the banks' own extracted insertion, not from the top's mean.

The run's power figure is 58.14 mW (``runs/signoff.csv``), against 178.98 mW in run 023, where
the four banks' 32.02 mW each were included. We have not found why it fell, so it is not used.

What was not run
----------------

The own checks other than flat timing and the clock tree (scan map and shift simulation, reset
simulation, routed floorplan and scan rules, design checks, test-mux, IR sum) were not run on
this layout.
