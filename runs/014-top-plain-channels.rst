Top, plain channels, input buffers at their pins, routed
========================================================

Run 013's floorplan and RTL with four changes, at ``f37d4fd``:

- The channels between the banks are plain, as the plan draws them
  (``flow/tpf/channels.tcl``). Before tapcell the rows are cut out of both
  channels and out of a keep-out 12 um beyond each side of the south channel
  and 8 um into the band above its mouth, where 1,557 of run 013's 2,022
  violations of its sixth routing pass sat. Global placement treats an area
  without rows as taken, which a placement blockage was not (run 013's
  trial). Cells that repair puts there later are moved to the nearest row
  edge before each legalisation. 768 rows were cut and 185,028 sites
  (2,697 um2) taken out.
- Each input buffer of a south or west pin goes back beside its pin after
  global placement (``edfbf38``): 79 of them moved.
- The clock trunk runs up the plain channel as one wire of about 115 um from
  its foot in the strip to a buffer in the band's first free row above the
  mouth keep-out, and two spans of about 30 um bring it to the band's centre
  (run 013: four spans of 44 um, two buffers in the channel). The bank
  branch leaves at the foot, three stages below the head.
- The detailed router stops after 12 passes, on 14 threads, and its own
  antenna repair is left out (each repair reruns the router); the global
  route's diodes stay.

Placement and tree
------------------

==========================  ====================  ====================
figure                      run 013               run 014
==========================  ====================  ====================
setup WNS / TNS, SS, placed -46.1 / -482 ps       -26.8 / -122 ps
hold WNS, FF, ideal clock   -6.3 ps               -3.8 ps
CUGR overflow, placed       1,931                 144
CUGR overflow, with tree    2,008                 178
insertion, SS               508 to 575 ps         508 to 562 ps
mean insertion / skew, SS   528 / 67 ps           532 / 53 ps
insertion / skew, FF        296 to 356 / 60 ps    297 to 349 / 52 ps
bank pins ahead of mean, SS 266 ps                241 ps
hold buffers                8,393                 7,724
delay buffers of the trunk  286                   255
setup / hold after the tree -107.9 / +11.8 ps     -28.1 / +5.0 ps
setup TNS after the tree    -1,776 ps             -1,849 ps
SLVT share after the tree   19.5%                 19.0%
tree stage                  61 min                18 min
==========================  ====================  ====================

Timing figures from ``flow/report_timing.tcl`` on copies of ``place.odb``
and ``cts.odb`` (func mode; mbist gave the same on the placed database in
run 013), overflow of the placed database from ``make congestion-tpf`` and
with the tree from the route stage's own global route.

Per layer, on the placed database (mean use and share of gcells over
capacity)::

    region                            M2            M3            M4            M5            M6            M7
    strip                       49%   1%      30%   0%      52%   0%      16%   0%      45%   0%      30%   0%
    south channel               27%   0%      91%   1%      28%   0%      82%   0%      28%   0%      72%   0%
    band, lowest 20 um          54%   0%      49%   1%      51%   0%      43%   0%      45%   0%      44%   0%
    band, middle                45%   0%      44%   0%      45%   0%      45%   0%      41%   0%      36%   0%
    band, top 20 um             44%   1%      41%   0%      46%   0%      30%   0%      43%   0%      22%   0%
    north channel               24%   0%      19%   0%      25%   0%      13%   0%      22%   0%      11%   0%
    over the south banks        57%   1%      69%   1%      48%   0%      46%   0%      32%   0%      54%   0%

The south channel's M3 and M5 are still its busiest layers (91% and 82% of
capacity), but only 1% of its gcells are over on M3 and none on M5 (run 013:
21% and 6%).

The tree's balance (``clock_trunk_balance``, tree stage log): the strip
branch delayed by 238 ps with 8 buffers, the band branch by 60 ps with 2,
the clock gates by 30 to 119 ps each; the mean register arrival was 483 ps
before the root was delayed by 60 ps to the agreed 540 ps, so that the bank
pins can lead; they arrive 12.5 to 13 ps late for their lead of 252 ps.

After the tree the worst setup path is the L2 link's ``l2_arready`` to the
AR address registers (-28.1 ps): the north-edge pin's own driver carries
101 ps on the wire to its input buffer, since only the south and west input
buffers go back to their pins. Then the residency table's victim registers
(-25.8 ps after the tree's repair, from the counter pipelines through fetch).

Routing
-------

The global route (CUGR, 2.2 minutes) overflowed by 178 with the tree. The
detailed router ran on 14 threads, 63 minutes in all (peak 33.7 GB)::

    pass 0   Number of violations = 27395.    15 min
    pass 1   Number of violations = 5683.     18 min
    pass 2   Number of violations = 4398.      9 min
    pass 3   Number of violations = 306.       4 min
    pass 4   Number of violations = 73.        1 min
    pass 5   Number of violations = 42.        3 min
    pass 6   Number of violations = 34.        3 min
    pass 7   Number of violations = 24.        3 min
    passes 8 to 11                   24.

(run 013: 35,444, 10,278, 8,522, 3,009, 2,316, 2,022 and 1,884 after passes
0 to 6, 182 minutes on 12 threads.) The 24 that are left are all of one
kind, from the router's report::

    violation type: Metal Spacing
        srcs: net:tp1_ret_data[484] net:VSS
        bbox = (145.9920, 0.0000) - (146.0400, 0.1310) on Layer M5

Each is a return pin on M5 at the south edge 48 nm from a VSS strap of M5,
one every 21.6 um. The pin placer kept a track clear of a strap by the
spacing of two wires of minimum width (24 nm on M5), but beside the 0.12 um
strap the layer's spacing table asks 72 nm, so the router cannot clear them.

Finish
------

``make tpf-final`` stopped in the final report's drop analysis::

    [WARNING PSM-0039] Unconnected instance FILLER_0_2/VSS at location (0.702um, 0.000um).
    ...
    [ERROR PSM-0069] Check connectivity failed on VSS.

All 476 unconnected instances sit in the lowest row. The core has no margin
inside the die, so that row's VSS rail lies on the die's south edge, drawn
from -9 to +9 nm, and pdngen put no via on it: the row's cells had no VSS.
Run 013 and earlier never reached this stage.

Next (run 015): the pins keep the spacing table's distance from the straps
(``flow/tpf/pins.tcl``), and the rows on the die's south and north edges are
cut before tapcell (``flow/tpf/channels.tcl``). Both change the floorplan,
so the run starts again from there.
