Both levels rebuilt with the three RTL repairs
==============================================

Run 032 builds both levels from synthesis on a new machine, with the RTL of commit b9e5d5c: the
event arbitration that keeps the first place on a waiting port, the reset synchronisers whose
stages the pins clear, and the BIST group enables that follow the next mode ("Jota-TPF
interface", Ray events and Resets; "Jota-TPF plan", Test). The bank's RTL is unchanged. The top
went through its route and, since the session could not also hold the ECO stage, straight to its
finish stage (``make ECO_tpf=0``) and a full ``signoff run``, to see the repairs at every check
that does not depend on the last picoseconds of setup.

The top was synthesised before the routed bank's views existed, on the views written from the
placed bank for an early start. The floorplan loads the synthesis database, whose bank master
is the abstract that synthesis read, so the top carried the placed bank's abstract through its
route, although the floorplan's hash followed the routed one. Sign-off found it:

.. code-block:: text

   FAIL  macros       10 of 11 items passed
         fail lef/tpf_bank: 12 differences from the LEF that the layout was made with: the
         obstructions on LVTN, the obstructions on LVTP, ...
   FAIL  lvs          6 of 7 items passed
         fail shorts: 6 shorts: bank_scan_out[10] to bank_scan_out[11] to l2_rdata[200] to
         l2_rdata[228], ..., VDD to net25572 to net25573 to the inside of u_bank1, ...

The placed bank's obstructions end at x = 144.288 um on every layer, the routed bank's at
145.037 um, and the top routed six nets through that 0.75 um strip into the bank's own shapes.
The top's synthesis hash now includes the bank's abstract (commit c90be32), and run 033 repeats
the top from synthesis on the routed bank's views. Every other figure below is of run 032's
layout and stands as an estimate of run 033's.

Flow
----

Both levels from synthesis, bank at 4 threads and top at 8 (detailed route 14). The top's
synthesis gives 49,094 cells (run 027: 49,067).

==========================================  ======================  ======================
figure                                      run 030 (band 149.04)   run 032
==========================================  ======================  ======================
tree stage                                  22 min 41 s             17 min 40 s
hold buffers of the tree stage              1,172 (+ 2,465, 031)    11,944 + 414
setup / hold after the tree, SS / FF        -7.3 / -42.3 ps         -9.4 / +19.2 ps
global route step, overflow, detoured       53 min 50 s, 10, 695    3 min 6 s, 9, 672
detailed route passes                       11 (0 left)             7 (0 left)
detailed route time (14 threads)            2 h 0 min               58 min 44 s
wire length, vias                           1,678,176 um, 918,004   1,678,187 um, 923,962
==========================================  ======================  ======================

The passes of the detailed route were 30,906 / 7,391 / 5,613 / 408 / 43 / 8 / 0. The tree is
the same as run 030's (bank pins delayed 27.6 ps with one buffer, mean register arrival 542.2 ps
at SS, counter SRAM drivers 79.8 to 88.1 ps ahead of the mean). Its joint repair found 9,786 hold
endpoints (-65.5 ps, the L2 link's beat registers' data and scan inputs first) where run 030's
found far fewer on run 029's older placement, and the cells went from about 70,000 to 78,054.
That cause is not yet found. The finish stage ran on the route itself (``make ECO_tpf=0
build/tpf/final.odb``), since the ECO stage (about three hours) and a sign-off could not both
follow in the session.

Sign-off
--------

``make ECO_tpf=0 signoff-tpf SIGNOFF_ARGS='-j 8 --record'`` (47 min, after the bank's own
sign-off in the same build: SIGNOFF PASS, 27 checks, 32.07 mW, setup +4.6 ps, hold +1.8 ps):
SIGNOFF FAIL, 23 passed; failed gatesim, macros, lvs and exceptions; open slack and
electrical.

==========================================  ==========================  ==========================
figure                                      run 027 (after its ECO)     run 032 (no ECO stage)
==========================================  ==========================  ==========================
func setup, SS / TT / FF                    -544 / -337 / -222 ps       -96.1 / +56.9 / +119.2 ps
endpoints over, TNS, SS                     302, -26.97 ns              95, -2.96 ns
func hold, SS / TT / FF                     +19.9 / met / +10.7 ps      +18.7 / +13.1 / +5.8 ps
shift                                       hold -16.1 ps FF            removal -44.5 ps (below)
output setup, SS                            scan_out[0] -61.6 ps        scan_out[22] -38.4 ps
slew misses, SS / TT / FF                   1,289 / 1,158 / 1,108       807 / 646 / 615
clock latency / skew, SS                    not kept                    500.7 / 58.2 ps
power (four banks included)                 58.14 mW (banks at 0)       185.56 mW
IR drop VDD / VSS, top                      0.65 / 0.72% (banks at 0)   0.91 / 1.43%
drc, levels, equiv, crossings, ir           pass                        pass
==========================================  ==========================  ==========================

The worst setup path is ``u_bank1/ret_data[54]`` to the return stage
(``u_reqpath/u_xbar/stage_data[1590]``), as in run 027, but by 96 ps rather than 544 ps, with no
ECO round. Each bank now counts with its own run's 32.07 mW, so the top's IR drop is the first
since run 023 to carry the banks' current.

The misses:

* macros and lvs: the placed bank's abstract, as above (6 shorts).
* gatesim: test=random seed 2 on the synthesised netlist from random start 1, "no uncontended
  return on port 1, so its node latency went unchecked". The random draw gave port 1 no
  uncontended return. The bench's random run now ends with one read alone on each port
  (commit 20c019c); the same start repeated on that bench passes.
* exceptions: the recovery bound at the reset stages (``set_max_delay`` in the RESETS section of
  the SDC) had lost its comment above it when the section was rearranged.
* removal in shift: l2_rst_n to ``u_l2_reset_sync/meta/RESETN``, 4 of 6 endpoints, -44.5 ps at
  FF. In test mode the bypass takes each reset around its stages, whose outputs then reach only
  the deselected input of the bypass mux, so the SDC now cuts both checks there (commit a76cb52).
* slack and electrical: the route without the ECO stage, on the nets listed above.

Own checks
----------

On run 032's final netlists and databases, and the bank's of the same build:

================================  ===============================================================
check                             result
================================  ===============================================================
``make scan-map``                 PASS, 27 chains, 21,887 flops (banks 4 x 4 x 771, top ten of
                                  947 on clk, one of 81 on reg_clk)
``make scan-sim``                 PASS, 27 of 27 chains shift (1,958 cycles)
``make reset-xsim-netlist``       PASS, the request ports open 259 cycles after each reset
``make check-routed``             pass, both levels
``make design-checks``            PASS, SLVT 15.6% top and 23.2% bank, utilisation 63.6% and
                                  58.6%, 16 BIST signals into each bank
``make scan-entry``               PASS, and its failing cases rejected (``scan-entry-fault``)
``make scan-map-fault``           each bad netlist rejected
``make ir-sum``                   PASS, VDD 0.23 + 0.91 = 1.14%, VSS 0.30 + 1.43 = 1.72% (3%)
``make test-mux``                 PASS, one test mux at each SRAM input of both levels
``make flat-timing``              FAIL, func setup -127.9 ps SS (TNS -3.82 ns), hold -3.8 ps FF,
                                  shift hold -3.0 ps FF; traversal / L2 from the agreed
                                  insertion -55.3 / -27.9 ps at SS
``make clock-tree``               FAIL, SS 461.5 to 566.0 ps, skew 104.6 ps (cap 100); FF 298.1
                                  to 370.9 ps, skew 72.8 ps; 37 traversal and 149 L2 port
                                  registers after the FF window
================================  ===============================================================

Not run
-------

* The ECO stage and a sign-off after it.
* ``make scan-sim-fault``: its make started the top's stages again in this build (the
  synthesis hash had changed with commit c90be32) and was stopped.
* ``make handoff`` and ``make layout-picture``.
