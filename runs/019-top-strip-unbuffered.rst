Top with the strip nets kept out of the long-net buffering
===========================================================

Run 017 buffered long nets at placement (``repair_design -max_wire_length 150``), and that repair
spread 1,178 buffers of the strip nets (the traversal ports' return bits) along the strip; the
global router then detoured 162 strip nets round the die. This run (flow at ``2a4d503``, from
the floorplan on) marks the strip nets ``DoNotTouch`` around that repair in
``flow/tpf/place.tcl``, so that only the band's own long nets are buffered, and keeps every other
fix of run 017.

What was reached
----------------

Figures from the stage logs (``3_5_place_dp``, ``4_1_cts``, ``5_1_grt``, ``5_2_route``), 8 threads
to global route and 14 for the detailed route.

==============================================  ==================  ======================
figure                                          run 017             run 019
==============================================  ==================  ======================
buffers added at placement (long nets)          2,533 on 1,818      1,409 on 890 nets
strip nets kept out of that repair              none                2,412
placed setup WNS / TNS, SS                      -13.0 / -43.8 ps    -36.3 / -171.9 ps
setup after the tree, SS                        -25.7 ps            -26.1 ps (TNS -392 ps)
hold buffers of the tree stage                  4,183               6,542
CUGR overflow with the tree                     546                 367
hold repaired on the global route               -73.1 to +20.0 ps   -26.1 to +20 ps, 4 buffers
strip nets detoured (guides over 1.5 x span)    162 of 2,412        25 of 2,412
all nets detoured                               2,971               2,498 of 71,206
detailed route                                  16 left, 12 passes  0 after 9 passes, 54 min
routed wire                                     not measured        1,650 mm (M7 377 mm)
==============================================  ==================  ======================

The detailed route's passes left 26,564, 7,110, 5,513, 565, 67, 23, 14, 14 and 0 violations
(54 minutes, 38.1 GB peak). Synthesis to detailed route took about 95 minutes.

The 25 strip nets still detoured are two-pin nets from a buffer at the band's south edge
(y about 118 um) to a ``tp_ret_data`` register in the strip. Those buffers come from the
platform's own repair in the resize step and from ``repair_timing``, which the ``DoNotTouch``
marks do not reach, since they are lifted after the long-net repair. The worst are ``net29547``
(``tp_ret_data[1558]``, 546 um of guides for a span of 174 um), ``net37703`` (621 um),
``net37055`` (592 um) and ``net29156`` (452 um).

Timing on the routed database
-----------------------------

The ECO stage's extraction session (run 020's first step) timed the routed database before any
repair (OpenSTA, 5% OCV, the SDC's uncertainty):

==========================  =============================
figure                      run 019 routed
==========================  =============================
func and mbist setup, SS    -776.8 ps (TNS -10.3 ns)
func setup, FF              -366.8 ps
hold SS / FF                -0.9 / -0.0 ps
shift hold, FF              -7.0 ps
slew misses SS / FF         1,120 / 669
load misses                 1
==========================  =============================

The worst slews are the detoured strip nets above (``tp_ret_data[1558]`` at 2.48 ns, then
``[296]``, ``[229]`` and ``[1031]``) and the crossbar's bank-return bits, each fanned out to
the four port multiplexers (about 1.2 ns).

Sign-off without the ECO stage
------------------------------

``make tpf-final ECO_tpf=0`` and ``make signoff-tpf ECO_tpf=0`` signed off this routed database as
it stood. The checks that reported before the machine was replaced:

- passed: lock, placement, size, structure, design, equiv, grid, bench, macros, lvs, power,
  parasitics, corners, coverage, ir, routing, gatesim, exceptions, constrained, sdc;
- failed: crossings, "16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to
  u_bank3.scan_in[3]" in func and mbist. The scan inputs' setup false path in those modes makes
  them asynchronous there; ``signoff/tpf.toml`` now lists them as static data (commit 1d29f76);
- open: electrical (1 of 19 passed), slack (41 of 54), clocks (21 of 24).

The drc check and the rest of the report were lost with the machine, so this run has no
recorded drc result for the routed M7 strap split. Run 021 measures it.
