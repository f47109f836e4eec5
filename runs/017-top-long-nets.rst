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

Detailed route
--------------

The next session routed this run's global route with the same settings (14 threads). Its first
attempt was killed by the kernel's out-of-memory handler 43 minutes in, when a test session of
the ECO stage ran beside it (38 GB peak for the router alone), and the route was started again
alone. The router's passes left these violations:

=====  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ==
pass   0       1      2      3      4    5    6    7    8    9    10   11
=====  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ==
count  33,719  9,357  7,374  1,195  296  201  134  118  110  79   52   16
=====  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ==

It stopped at the twelfth pass (``DETAILED_ROUTE_END_ITERATION``) after 1 h 50 min with 16
violations (9 metal spacing, 3 end-of-line keep-out, 3 shorts, 1 end-of-line spacing), all among
the crossbar's nets at the band's south edge by the channel (x 106 to 130 um, y 119 to 123 um),
where the bank return pins meet the multiplexers. Run 016 had ended clean after eight passes in
1 h 6 min from 28,465. The wire grew from 1,640 mm to 1,698 mm (M7 357 mm) with the placement
buffers. The ECO stage takes the nets of these 16 violations with its own (run 018).

Timing of the routed layout
---------------------------

No finish stage and no sign-off were run on this layout. The ECO stage of run 018 times it first,
on its own extraction with the platform's via resistances, in each mode:

====================  ==========================  ==========================
mode                  SS setup WNS / TNS, hold     FF setup WNS, hold
====================  ==========================  ==========================
func, mbist           -1,023.2 / -42,420 ps, +2.7  -698.7, -6.5 ps
shift                 +780.7 ps, +0.1 ps           +887.3, -7.0 ps
====================  ==========================  ==========================

Slew misses: 1,113 pins at SS, 754 at FF; load misses: 6. Setup is four times worse than run 016
(sign-off: -248 ps). The worst paths end on strip nets that run round the die: ``net39629``,
from a long-net buffer at the band's south edge (72.1, 117.5 um) to ``tp_ret_data[268]`` in the
strip (45.0, 9.2 um), 135 um apart, has guides of 640 um up into the band, east along M2 to the
die's edge, down M5 and back west along the strip on M4, and 131 fF and 1.06 ns of wire at SS.
The input ``tp3_req_data[9]`` reaches its first buffer in the band over 583 um of guides for
121 um of span (908 ps).

The strip nets take the guides of a global route of the strip nets alone
(``strip_guides.tcl``). Repeated on each layout with the flow's settings, that route detours
(guides over 1.5 times the pins' span plus 20 um) 8 of run 016's 2,406 strip nets and 162 of run
017's 2,412, and its first stage leaves 669 and 929 nets in overflow; both routes' worst
congestion lies on M6 in the strip's west end. With no reserve on M7 run 017's route detours
65 nets; with M7's straps taken out of the layout, 151, so the split straps are not the cause.
The other change that reaches the strip is the placement buffering of long nets: the
band-to-strip nets now end on buffers spread along the strip (``wire37416`` at 109.9, 14.9 um
drives ``tp_ret_data`` flops further along it), which adds wiring along the strip's 16 um
height. Counting the strip nets by what they reach in the strip supports it:

=========================================  ===========  ===========
strip nets, by their cells in the strip    run 016      run 017
=========================================  ===========  ===========
ending on a buffer                         695 (3)      1,178 (122)
ending on other cells or ports             1,711 (5)    1,234 (40)
=========================================  ===========  ===========

(detoured nets in brackets). That the buffers cause the detours is likely but not yet tested by
a run without them. The next run keeps the strip's
own nets out of the long-net buffering, or places their buffers beside the strip registers, and
is judged by this detour count at global route.
