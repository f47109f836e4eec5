The top on the routed bank's abstract
=====================================

Run 033 repeats run 032's top from synthesis, now on the routed bank's views, with the flow of
commit a76cb52 (the synthesis hash that follows the bank's abstract, and recovery and removal at
the reset stages cut in shift). The bank is run 032's, copied into the new build with its own
sign-off report. The session again held the route but not the ECO stage, so the finish stage ran
on the route itself (``make ECO_tpf=0``). Commit 4a84071 then put a reason right above each
exception of the SDC; it changes no constraint, so the stage hashes of this build were brought
up to it by hand and the stages were not run again.

==========================================  ======================  ======================
figure                                      run 032                 run 033
==========================================  ======================  ======================
bank abstract in the top's database         placed bank's           routed bank's
synthesis cells                             49,094                  49,094
tree stage                                  17 min 40 s             29 min 22 s (shared)
hold buffers of the tree stage              11,944 + 414            9,652 + 2,792
setup / hold after the tree, SS / FF        -9.4 / +19.2 ps         -14.6 / +18.6 ps
global route: overflow, detoured nets       9, 672                  6, 700
hold buffers on the global route            4                       49
detailed route passes, violations left      7, 0                    9, 1
detailed route time (14 threads)            58 min 44 s             58 min 34 s
wire length, vias                           1,678,187 um, 923,962   1,668,862 um, 921,754
==========================================  ======================  ======================

The passes of the detailed route were 32,043 / 7,762 / 6,032 / 372 / 39 / 15 / 1 / 1 / 1. The
one marker left is a metal spacing on M3 at ``u_bank0``'s pin of ``bret_data[267]`` (120.132,
115.754 um). The ECO stage routes the nets of such markers again; without it the marker stays in
this layout.

Sign-off
--------

``make BUILD=build2 ECO_tpf=0 signoff-tpf SIGNOFF_ARGS='-j 8 --record'`` (44 min, with the
bank's run 032 sign-off report): SIGNOFF FAIL, 26 passed; failed routing; open slack and
electrical. The abstract's faults of run 032 are gone: macros and lvs pass, and so do gate
simulation (24 of 24, with the bench of commit 20c019c) and the exceptions check.

==========================================  ==========================  ==========================
figure                                      run 032                     run 033
==========================================  ==========================  ==========================
func setup, SS / TT / FF                    -96.1 / +56.9 / +119.2 ps   -117.0 / +55.5 / +117.5 ps
endpoints over, TNS, SS                     95, -2.96 ns                59, -1.68 ns
func hold, SS / TT / FF                     +18.7 / +13.1 / +5.8 ps     +21.5 / +20.2 / +12.9 ps
shift hold                                  removal -44.5 ps FF         met (+12.9 ps FF)
output setup, SS                            scan_out[22] -38.4 ps       scan_out[16] -35.6 ps
slew misses, SS / TT / FF                   807 / 646 / 615             921 / 737 / 690
clock latency / skew, SS                    500.7 / 58.2 ps             498.6 / 66.2 ps
power (four banks included)                 185.56 mW                   185.54 mW
IR drop VDD / VSS, top                      0.91 / 1.43%                0.91 / 1.43%
macros, lvs, gatesim, exceptions            fail                        pass
routing                                     pass                        1 marker
==========================================  ==========================  ==========================

The worst setup path is now the dispatch to a bank (``u_reqpath/disp_line[5]`` to
``u_bank3/req1_line[2]``), then the return stage's inputs; both run on nets that the global
route sends round the band. The routing check fails on the detailed route's one marker. Every
other check passes: bench, coverage, mutants, equivalence, rtl, crossings, structure, placement,
grid, parasitics, corners, clocks, power, ir, drc, levels, goals, sdc, constrained and size.

Own checks
----------

On run 033's final netlists and databases (``make BUILD=build2 ECO_tpf=0 ...``) and the bank's
of run 032's build:

================================  ===============================================================
check                             result
================================  ===============================================================
``make scan-map``                 PASS, 27 chains, 21,887 flops
``make scan-sim``                 PASS, 27 of 27 chains shift (1,958 cycles)
``make reset-xsim-netlist``       PASS
``make check-routed``             pass (the top; the bank's in run 032)
``make design-checks BLOCK=tpf``  PASS, SLVT 15.6%, utilisation 63.6%, 16 BIST signals a bank
``make scan-entry``               PASS
``make test-mux``                 PASS
``make flat-timing``              FAIL, func setup -99.5 ps SS (TNS -2.78 ns), hold -4.0 ps FF,
                                  shift hold -4.7 ps FF; traversal / L2 from the agreed
                                  insertion -31.8 / -8.1 ps at SS, met at FF
``make clock-tree``               FAIL on the FF port windows only: SS 465.3 to 554.7 ps, skew
                                  89.5 ps; FF 297.5 to 368.4 ps, skew 70.9 ps; 52 traversal and
                                  142 L2 port registers after the FF window's 340 ps
``make ir-sum``                   PASS, VDD 0.23 + 0.91 = 1.14%, VSS 0.30 + 1.43 = 1.72% (3%)
================================  ===============================================================

Not run
-------

* The ECO stage, and with it a route without the last marker.
* The failing cases of the own checks (seen to fail in earlier runs and in CI), ``make handoff``.
