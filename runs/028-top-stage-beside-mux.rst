Each return stage register beside its multiplexer, judged at the global route
=============================================================================

Run 028 is a trial of the top from run 027's floorplan through the tree and a global route, on
a branch that was not merged. Design review row RS1 ("Jota-TPF design review", Review of the
return stage register) expected the stage to take the band's long wires off the bank's cycle.
Run 027 showed that it did not: global placement put each stage register at the bottom of the
band above its return register in the strip, so the wire from the multiplexer along the band to
the port's quarter stayed between the bank and the stage, and the stage's inputs missed setup by
up to 331 ps at SS on the global route.

The change
----------

After global placement, the top's crossbar step (``flow/tpf/scan.tcl`` on the branch) moved
each stage register, with the buffers between it and its multiplexer, onto the multiplexer's
gate, and detailed placement legalised them there. The wire to the port's quarter is then
driven by the stage into the return register, a cycle of its own.

.. code-block:: text

   scan: 3600 crossbar cells lifted into the band
   scan: 2136 stage registers beside their multiplexers
   [INFO RSZ-0038] Inserted 4359 buffers in 2879 nets.

The global route was run in a session of its own on the tree's database, as for run 027's
figure: the flow's layer settings, pin access and CUGR, four threads, timing on the global
route's parasitics before the strip nets take the guides of their own route. ``make detours-tpf``
and ``make congestion-tpf CONGESTION_STAGE=cts`` were run on both trees.

Results
-------

=======================================  ======================  ======================
figure                                   run 027                 run 028
=======================================  ======================  ======================
buffers of placement's design repair     3,375                   4,359
tree's delay buffers, mean arrival SS    281, 535.9 ps           275, 533.3 ps
after the tree, setup / hold             -6.1 / -19.4 ps         -4.6 / -39.4 ps
tree stage's hold buffers                11,465                  6,486
global route overflow                    561                     894
overflow, congestion session             557                     808
detoured nets (strip nets)               1,102 (0)               1,278 (0)
worst stage input, SS                    -330.6 ps               -129.0 ps (14 failing)
=======================================  ======================  ======================

The stage inputs gain 200 ps. The worst one left, ``stage_data[1570]``, comes from
``u_bank1/ret_data[34]`` through a placement buffer that drives the four ports' multiplexers of
that bit over 80 fF, and the far multiplexer sees 657 ps of wire. That is the 5-pin bank return
net, which CUGR still detours (``u_reqpath/u_xbar/net31781``: 147 um of span, 527 um of guides).
The worst path of the session is a stage output into ``tp_ret_data[575]`` (-934.8 ps, 136 fF
and 1.31 ns of slew at D), measured before that strip net takes its own guide of 149 um.

The cost is in the band's lowest 20 um, where the stage registers and their new buffers now
stand among the multiplexers. The congestion session counts 4% of gcells over capacity there on
M2 and M3, against 2% for run 027, and the total overflow rises by half. The fill bus nets
remain the worst detours (148 um 3-pin nets with 500 to 700 um of guides).

.. code-block:: text

   region                            M2            M3            M4            M5            M6            M7
   band, lowest 20 um          62%   4%      65%   4%      60%   1%      52%   1%      54%   0%      55%   0%

Decision
--------

Not adopted. The stage inputs improve as RS1 expected, but the overflow rises from 561 to 894
with more nets detoured, and run 027's route at 561 already needed 12 passes to end with one
marker. The trial was not routed in detail.

The same move was tried once more on the wider band of run 029 (149.04 um), from that run's
floorplan, with the same global route session. The gain mostly went away, and the cost stayed:

=======================================  ======================  ======================
figure                                   run 029 (band alone)    band and the move
=======================================  ======================  ======================
buffers of placement's design repair     3,412                   4,492
after the tree, setup / hold             -5.0 / -42.4 ps         -28.4 / -61.1 ps
global route overflow                    138                     247
detoured nets                            965                     1,116
worst stage input, SS                    -305.3 ps (38 failing)  -274.8 ps (25 failing)
worst return register input, SS          -213.4 ps               -711.9 ps
=======================================  ======================  ======================

The return register inputs are read before the strip nets take their own guides, so that row
is only a sign that the stage outputs now cross the band on CUGR's guides too. The stage inputs
are still set by the detoured bank return nets ahead of the multiplexers, which the move does
not touch.
