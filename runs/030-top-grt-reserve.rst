The global router's reserve, and the clock's bank lead, on the wider band
=========================================================================

Run 030 is the first top routed with the band at 149.04 um. It starts from run 029's placement
(the flow at bdc916c differs from run 029's branch only in comments of the floorplan and
placement sections, so run 029's floorplan and placement were taken over), builds the tree again
with a new balance of the bank pins and the counter SRAMs (commit 7497035), and routes with a
smaller global routing reserve (commit 5f9468e). The bank is run 024's, unchanged, signed off
again in the same build (SIGNOFF PASS, 26 checks, commit 56c4e3d).

Why CUGR detours the band's nets
--------------------------------

Run 029 left 965 band nets detoured on a band whose middle is under half full. Two things were
tried on run 029's tree, each in a global route session of its own (four threads, the flow's
layer settings and pin access, timed on the global route's parasitics before the strip nets
take their own guides, as for runs 027 to 029; the trial scripts are not part of the flow).

Comb guides. Each detoured net whose pins all lie in the band was given a comb of its own: a
trunk on one line of gcells and a straight branch from each pin, on M4/M6 with M5 or on M5/M7
with M4/M6 (M2 and M3 added in a second version), chosen at least cost against the guides
already there, counted against the free tracks of each line (the supply straps' tracks and the
SRAMs' obstructions taken out, the router's reserve applied). The count showed why CUGR goes
round: the rows just above the south banks (y = 116 to 131 um), where the return and fill nets
run east-west to the crossbar, are full on every horizontal layer. Combing all 727 detoured nets
of up to 8 pins moved the tracks over capacity from M2 and M3 to M4 and M6 (M4 910 -> 4,239,
M6 302 -> 2,691, total about the same); taking a comb only where its cost stayed within 1.3, 2
and 3 times its length combed 46, 141 and 282 nets and left 919, 824 and 688 detoured. Not
adopted: it moves the load rather than finding room.

The router's reserve. CUGR counts on 75% of M2 to M4's tracks (the platform's 25% reserve), 80%
of M5, 85% of M6 and 90% of M7 (``grt_layers.tcl``). As we read the router, it prices each
gcell by the share of those tracks left, so it priced the full rows above the south banks out
and sent the nets up the band. Cutting the reserve lets it see the room that the detailed router
has, and the trials bear that reading out:

===============================================  ========  =================  =========  ==========
reserve, M2 / M3 / M4 / M5 / M6 / M7             overflow  stage inputs, SS   detoured   worst path
===============================================  ========  =================  =========  ==========
25 / 25 / 25 / 20 / 15 / 10 % (flow, run 029)*   138       -305.3 ps (38)     965        -1,353 ps
25 / 25 / 10 / 20 / 15 / 10 %                    57        -378.6 ps (21)     875        -1,583 ps
10 / 10 / 25 / 20 / 15 / 10 %                    54        -222.1 ps (18)     832        -1,017 ps
10 / 10 / 10 / 20 / 15 / 10 %                    27        -58.9 ps (3)       731        -882 ps
10 / 10 / 10 / 10 / 5 / 5 %  (adopted)           8         -93.7 ps (1)       644        -261 ps
===============================================  ========  =================  =========  ==========

(* Run 029's trial run again: the same figures. The worst path of each session is a strip net
timed on CUGR's guides before it takes those of its own route, as in runs 027 to 029.) The flow
session at the adopted setting, on run 030's own tree: overflow 10, 695 nets detoured, the
worst 368 um of guides for 151 um of span (run 029: 656 um for 150 um).

The clock tree
--------------

Run 027's extraction put the banks' flops at 560 to 608 ps at SS and the top's flops at 516 to
575 ps, with the counter SRAMs first at 463.8 ps (skew 143.7 ps over both levels). The tree stage
had led the bank pins by 172 ps and delayed them by 82.6 ps (three buffers) to do so. Run 030
asks for a lead of 200 ps, so that the banks' flops come about one buffer's step (27.5 ps)
earlier, and for the counter SRAMs' drivers to lead by 60 to 90 ps instead of 80 to 110 ps. It
also asks the root for a mean of 520 ps in place of 540 ps, to bring the port registers' FF
arrival (304 to 360 ps, window 240 to 340 ps) down; but the root can only be delayed, and the
balanced tree's own mean came at 542.0 ps, so that request added nothing.

Tree stage: bank pins delayed by 27.6 ps with one buffer (run 027: 82.6 ps with three, so two
steps earlier than run 027 rather than one, on this tree's own arrival at the bank pins), 282
delay buffers, mean register arrival 542.0 ps at SS on placement wires; counter SRAM drivers
78.8 to 83.5 ps ahead of the mean. Setup -7.3 ps and hold -42.3 ps after the tree.

Hold after the tree
-------------------

The tree stage's repair (setup and hold together) inserted 1,172 hold buffers and left hold at
-42.3 ps on 1,249 endpoints, scan inputs of the residency table, the fill register and the L2
link. The global route stage's hold repair, which reroutes every net that it changes in the same
session, then took about 45 minutes (the stage 53 min 50 s against run 027's 10 min 47 s) and
ended at +20.0 ps with one buffer. A hold pass of its own on run 030's tree database, in a
session apart, mended the same endpoints to +20.0 ps with 38 buffers in 98 s, but without the
flow's dont-use list, so on the kit's weaker cells. The tree stage now ends with such a pass; run
031 measures it in the flow.

A trial with the whole tree in RVT (the tree builder's BUFx12 and the balance's BUFx4, whose
FF/SS delay ratio is 0.54 against the LVT cells' 0.59 in the kit's tables) was started on the
same placement, to bring the FF arrival down at the same SS mean. Its balance came to a mean of
662.6 ps at SS, over the 590 ps cap, so it was stopped after the balance and not adopted.

Detailed route
--------------

``make build/tpf/route.odb`` (14 threads, 2 h 0 min, 38.9 GB) left 0 violations after 11 passes,
against run 027's 1 after 12 on the narrower band:

===========================  =========================  ==========================
pass                         run 027 (band 129.6 um)    run 030 (band 149.04 um)
===========================  =========================  ==========================
0 / 1 / 2 / 3 / 4            32,674 / 7,003 / 6,013 /   32,067 / 7,372 / 5,901 /
                             371 / 28                   494 / 54
last                         1 (pass 11)                0 (pass 10)
wire length, vias            1,734,377 um, 1,010,078    1,678,176 um, 918,004
===========================  =========================  ==========================

So the detailed router takes the smaller reserve on M2 and M3 without losing passes.

On the route's extraction
-------------------------

The ECO stage (``make build/tpf/eco.odb``) was started on the routed database; its first
sessions extract the route and time it in every mode, and those figures are the route's own
(the stage's route did not run in the session):

=================================  ==============================  ==============================
ECO stage, before its rounds       run 027 (band 129.6 um)         run 030 (band 149.04 um)
=================================  ==============================  ==============================
func and mbist setup, SS           -470.1 ps (TNS -52.06 ns)       -236.0 ps (TNS -10.61 ns)
func and mbist setup, FF           -76.2 ps                        +41.2 ps
func and mbist hold, SS / FF       +8.4 / -2.0 ps                  met / -5.9 ps
shift hold, FF                     -7.3 ps                         -7.0 ps
slew misses, SS / FF               1,822 / not taken               944 / 678
load misses                        0                               0
=================================  ==============================  ==============================

Its func round (estimates on the nets it changed, before the mbist and shift rounds and the
route) took func setup at SS from -236.0 to -43.5 ps (TNS -0.11 ns) and slew misses from 944 to
275, with 1,142 cells added and 647 resized on 3,037 nets (run 027's func round: -470.1 to
-42.3 ps). The stage was stopped in its mbist round at the session's end.

The tree's own buffers name their output nets as themselves (``clock_banks``, ``clock_trunk_0``,
``clock_split_0`` and nine more), so the SPEF that the ECO stage writes holds nodes such as
``clock_banks:20`` that the timer reads as pins: 1,002 warnings (STA-1652) in each of its
sessions, in run 027 as well (1,028), and those twelve nets of the tree's top are timed without
their full parasitics inside the stage. Sign-off's own export does not have them. Every
session of the ECO stage now renames such nets ``NAME_net`` right after reading its database
(``scripts/eco.tcl``, NET NAMES). Its extraction and func report, run again on run 030's route
in a folder apart: no STA-1652 warning, func setup -203.9 ps at SS (TNS -8.21 ns) and +45.6 ps at
FF, hold +25.3 ps at SS and -0.3 ps at FF, slew misses unchanged (944 / 678); the flat timing
below, read from a netlist with the same names, gives -204.8 ps.

Clock over both levels
----------------------

``make clock-tree`` on the route's extraction (a netlist and SPEF written from the routed
database as sign-off's export writes them, with the twelve nets renamed ``NAME_net``; the bank's
SPEF from its sign-off in this build):

=================================  ==============================  ==============================
figure                             run 027 (after its ECO stage)   run 030 (route)
=================================  ==============================  ==============================
SS insertion / skew                463.8 to 607.6 / 143.7 ps       478.5 to 570.5 / 91.9 ps (pass)
SS top flops / bank flops          516.3 to 574.7 / 560 to 608     507.0 to 570.5 / 507 to 555
SS top / bank SRAMs                463.8 to 501.7 / 531 to 567     490.5 to 498.7 / 478 to 514
FF insertion / skew                290.0 to 409.6 / 119.6 ps       305.6 to 380.2 / 74.6 ps (pass)
traversal registers, SS / FF       521.4 to 573.6 / 304.4 to 360.0 524.8 to 564.4 / 305.6 to 362.3
L2 registers, SS / FF              537.1 to 563.1 / 335.1 to 355.5 507.0 to 564.4 / 323.9 to 362.3
outside the FF window (340 ps)     108 traversal, 408 L2           126 traversal, 449 L2
=================================  ==============================  ==============================

The bank lead and the SRAM lead bring the clock over both levels within its caps at both corners
on the route. The FF window stays open: the tree's mean is set by its latest group, the fill
register's gated branch (the one gate group of 66 that the balance left undelayed), to which
every other group is delayed (the strip by 275.7 ps in ten buffers), and the LVT tree runs at
0.59 of its SS delay at FF against the agreed 290 / 540.

Flat timing of both levels
--------------------------

``make flat-timing`` on the same netlist and SPEF with the bank of this build (route, before any
ECO round; run 027's figures are after its ECO stage):

==========================================  =========================  =========================
figure                                      run 027                    run 030 (route)
==========================================  =========================  =========================
func and mbist setup, SS                    -585.1 ps (TNS -62.58 ns)  -204.8 ps (TNS -14.26 ns)
func and mbist setup / hold, FF             -253.8 / -16.7 ps          +37.6 / -15.1 ps
func and mbist hold, SS                     +10.4 ps                   +14.8 ps
shift hold, FF                              -16.1 ps                   -14.6 ps
traversal ports from the agreed insertion   -29.8 ps SS, FF pass       +1.3 ps SS, +184.6 ps FF
L2 ports from the agreed insertion          -52.7 ps SS, FF pass       -196.2 ps SS, FF hold -4.4 ps
==========================================  =========================  =========================

The worst setup path is ``u_reqpath/disp_tag[27]`` to ``u_bank3/address_tag[7]``, a dispatch tag
net still detoured on the global route (the ``disp_tag`` nets lead the detour list: 368 um of
guides for 151 um). The FF hold misses are the strip's return outputs counted from the mean over
both levels, as in run 027. The L2 input ``l2_rdata[106]`` enters at the north edge (78.1,
364.3 um) and crosses the north bank to its input buffer in the band (292.8 ps of port net, as
the floorplan puts it), then passes four hold buffers beside that buffer (about 230 ps), which
the repairs added for hold at FF, where the L2 registers' clock comes after the agreed window
(mean 343.3 ps against 290 ps). So this setup miss at SS and the FF window are one problem. Not
yet mended.

Decision
--------

The smaller reserve and the clock leads are kept (merged as run 030's commits). With the hold
pass added to the tree stage (commit 3e690df) and the ECO stage's net names (commit aedc3e6),
neither run in a flow at the time (run 031 has since taken the hold pass to the global route),
the next run goes from the tree through the ECO stage and sign-off.
Open from this run: the dispatch tag and fill detours that remain (695 nets), the FF window of
the port registers (the fill register's gated branch sets the tree's mean) and with it the L2
inputs' hold buffers, and the strip's return outputs at FF hold over both levels.
