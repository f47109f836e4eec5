Top with long nets buffered at placement and the bank lead from extraction (stopped in routing)
================================================================================================

Run 016 left the top at -248 ps of setup at SS, 1,277 slew and 22 load misses on the band's
detoured nets, 147 ps of clock skew over both levels and 56 M7.W.2 markers. This run takes the
fixes below from the floorplan on (flow at ``3bef102``, then ``361718d``):

- M7 supply straps as two straps of 0.544 um every 5.4 um (``265a040``), for M7.W.2.
- Long nets buffered at placement at 150 um with a fifth of the slew and load limits in hand
  (``flow/tpf/place.tcl``). On run 016's tree, with CUGR's routes of every net, setup on the
  global route went from -1,257 to -749 ps at SS, and slew and load misses from 1,368 to 981; the
  overflow rose from 242 to 483.
- Bank pins led by 172 ps instead of 252 ps (``flow/tpf/clock.tcl``). On run 016's extraction the
  banks' flops sat 230 ps after their clock pin (pin at 232.8 ps, flops at 445 to 483 ps at SS),
  and the placement estimate had put the same pin 58 ps later than extraction did.
- Tree clusters bounded to 15 sinks and 40 um (``flow/tpf/clock_trunk.tcl``), for the fill
  register's leaf of 16 flops along 150 um.
- A buffer at the pin of each scan output whose driver lies more than 20 um away
  (``flow/tpf/scan_outputs.tcl``), for ``scan_out[21]``.

What was reached
----------------

=========================================  ====================  ====================
figure                                     run 016               run 017
=========================================  ====================  ====================
placed setup WNS / TNS, SS                 -19.4 / -68 ps        -13.0 / -43.8 ps
buffers added at placement (long nets)     none                  2,533 on 1,818 nets
bank pins delayed in the tree stage        none (13 ps late)     82.6 ps, 3 buffers
mean register arrival, SS, estimate        529.8 ps              535.2 ps
setup / hold after the tree                -9.2 / -44.3 ps       -25.7 / -34.4 ps
hold buffers of the tree stage             7,120                 4,183
CUGR overflow with the tree                260                   546
hold on the global route, FF               -21.4 to +20.0 ps     -73.1 to +20.0 ps
strip nets with their own guides           2,406                 2,412
=========================================  ====================  ====================

Figures from the stage logs (``3_5_place_dp``, ``4_1_cts``, ``5_1_grt``). The first attempt also
repaired slew and load on the global route; ``repair_design`` stopped there with RSZ-0074 (a
CUGR route that reached one of its net's two pins), so that repair went back out
(``361718d``) and the route stage was run again. Its detailed route was stopped in its first
pass, at the session's time limit, so this run has no routed layout, no sign-off and no flat
timing; run 016 stays the latest routed top. The next run starts from this run's global route.
