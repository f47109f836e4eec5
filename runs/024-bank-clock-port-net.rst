Bank with its clock port net off the tree's non-default rule
============================================================

Run 021's bank router carried two Metal Spacing markers on M3 from its seventh pass to its 64th
(run 022 gives the diagnosis): the clock tree had given the port net ``clk``, 76 um of M3 from
the pin at x = 72.693 um, the rule ``CTS_NDR_0`` of double spacing, and the pins of
``ret_data[119]`` and ``fill_data[134]`` stand on the next tracks, where that spacing cannot be
met. Run 022 kept tracks free beside the pin, which moved the placement and failed sign-off's
electrical check.

Change: ``flow/tpf_bank/route.tcl``, a hook before the bank's global route, takes the port net
``clk`` off the rule (``setNonDefaultRule NULL``), so it keeps the technology's spacing, to which
sign-off's routing check holds every net in any case; the tree's own nets keep the rule. It
fails when the net is missing or carries no rule. Placement and tree are untouched, so the run
started from run 021's tree (stage files copied into a build folder of its own; only the route
stage's inputs changed, so ``make tpf_bank-final tpf_bank-views`` redid the route, the finish and
the views) and then ran ``make signoff-tpf_bank`` (``signoff run -j 4``), 4 threads, beside the
top's ECO stage of run 023.

============================  =================  ==========================
figure                        run 021            run 024
============================  =================  ==========================
router violations             2 after 64 passes  0 after 7 passes
                              (3,568, 494, 277,  (3,535, 486, 326, 5,
                              10, 6, 6, 2 ...)   1, 1, 0)
route stage time, 4 threads   68.6 min           34.6 min (beside the top's route)
setup / hold slack, sign-off  +7.0 / +3.6 ps     +4.6 / +1.8 ps
static IR drop, VDD / VSS     0.23% / 0.30%      0.23% / 0.30%
cell area                     2,459.6 um2        2,471.3 um2
wire length                   139,878 um         140,217 um
sign-off                      SIGNOFF PASS       SIGNOFF PASS, 26 checks
============================  =================  ==========================

The change is adopted: the bank signs off with half the route time. Its slack is smaller than
run 021's but positive in every mode and corner. The top's stages read the bank's abstract, which
this change leaves as it was; its finish stage reads the bank's GDS and so is redone, and the
top is signed off against these views in its next run. Run 023's top still carries run 021's bank.
