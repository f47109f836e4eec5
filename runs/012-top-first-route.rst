Top, M2 for the global router, first routed database
====================================================

Run 010's floorplan and RTL (``8bc84a8``) with two changes, both taken from
reading its global route layer by layer (``make congestion-tpf``, now with a
table and a picture for each layer from the router's heat maps):

- CUGR left the lowest layer of its signal range almost unused. With M2-M7
  it filled 2 to 6% of M2 across the band and the strip, while M4 ran at 107
  to 160% and M6 at 90 to 108% (on run 010's tree). With M1 in the range and
  nearly closed (``flow/tpf/grt_layers.tcl``) it routes on M2, and the upper
  layers keep a smaller reserve (M5 20%, M6 15%, M7 10%), since they carry
  long straight runs with no pins to reach. The detailed router gets the
  stock range back after the global route.
- Run 010's move of each return register's multiplexer cone to the bottom of
  the band was taken back: only the crossbar gates that global placement put
  in the strip are lifted into the band, as in run 009.

One-off global routes of run 010's tree, the same database each time::

    layer range M2-M7, 25% reserve          Total wire overflow:   540276
    M1-M7, M1 nearly closed                 Total wire overflow:   144489
    M1-M7, M5/M6/M7 at 20/15/10%            Total wire overflow:    92553

Placement and tree
------------------

==========================  ====================  ====================
figure                      run 010               run 012
==========================  ====================  ====================
setup WNS / TNS, SS, placed -3.0 / -21.2 ps       -3.8 / -3.8 ps
hold WNS, FF, ideal clock   -3.3 ps               -3.5 ps
CUGR overflow, placed       527,018               21,779
nets across the centre      5,066                 4,091
insertion, SS               452 to 614 ps         518 to 607 ps
mean insertion / skew, SS   550 / 162 ps          555 / 89 ps
insertion / skew, FF        267 to 392 / 125 ps   311 to 393 / 82 ps
hold buffers                7,946                 8,360
setup / hold after the tree -18.6 / +14.0 ps      -51.6 / -0.9 ps
CUGR overflow, with tree    547,167               24,649
==========================  ====================  ====================

Figures after the tree are from ``make timing-tpf REPORT_STAGE=cts`` on
placement wires (setup at SS, hold at FF). Per layer, on the placed database
(mean use and share of gcells over capacity)::

    region                            M2            M3            M4            M5            M6            M7
    strip                       81%  29%      43%   1%      79%  18%      31%   0%      72%   5%      35%   0%
    south channel               29%   2%      95%  31%      28%   0%      88%  17%      27%   0%      80%   5%
    band, lowest 20 um          65%  25%      52%  14%      62%  20%      53%  12%      57%  11%      58%   6%
    band, middle                49%   3%      47%   3%      47%   2%      48%   3%      42%   0%      39%   1%
    over the south banks        66%  12%      76%  10%      60%   5%      69%   4%      53%   3%      63%   0%

The overflow left sits at the mouth of the south channel, where the band's
lowest rows meet the channel (``doc/images/tpf_congestion_layers_run012.png``),
and on M2 and M4 in the strip's middle. The tree's skew came within the cap,
but its longest branch is 17 ps over the 590 ps cap, and the trunk of the
plan is not built.

Routing
-------

The global route with the tree overflowed by 24,649 (CUGR, in place of
547,167 in run 010). The detailed router (12 threads, three passes asked)
then did not converge::

    pass 0   Number of violations = 125950.   50 min   peak 33.8 GB
    pass 1   Number of violations = 93766.    70 min   peak 37.0 GB
    pass 2   Number of violations = 95807.    60 min

We stopped it two minutes into its fourth pass, since the count had stopped
falling and the pass would not have ended within the session. So there is
still no routed top, no top GDS, and no top sign-off, flat timing or IR drop.
The violations were not broken down by type or place (the router's report
is written only at the end of a run); the global route puts the remaining
overflow at the mouth of the south channel and on M2 and M4 in the strip's
middle, where the first pass's count also grew fastest (from 28,778 at 40%
of the die to 62,180 at 50%).

Next: take the hot spot apart before routing again. The south channel and
the band's lowest rows above it carry the strip's traffic (clock trunk,
return wires of ports 1 and 2, scan and the 8,360 hold buffers); a routing
blockage or soft placement blockage at the channel mouth, the plan's clock
trunk, fewer hold buffers (scan chains ordered by clock arrival) and the
return wires forced onto M7 over the banks are the candidates, each to be
judged at the global route before the next detailed route.
