The band at 149.04 um, judged at the global route
=================================================

Run 029 is a trial of the top with the band raised from 129.6 um to 149.04 um, from run 027's
synthesis through the tree and a global route, on a branch. It asks whether the band's detours
come from its horizontal capacity.

The cause
---------

The detoured bank return nets of run 027 do not run along the band. ``net31816`` carries a bit
of ``u_bank1``'s return from a buffer at (210, 118) um to the four ports' multiplexers of that
bit at (82, 119) um. Its guides climb on M3 at x = 42 um to the north banks' pin edge at
y = 242 um, cross there on M6, M2 and M4, and come down on M7 at x = 236 um: 552 um for 129 um
of span. The fill bus nets take the same way.

The band's centre line is the crossbar's cut ("Jota-TPF plan", Floorplan). Run 027's tree has
3,881 nets with pins on both sides of it, counted by ``make congestion-tpf``. Only M4 and M6 run
east-west across the band with room to spare, and at 129.6 um they give 4,730 tracks, 82% of
which those nets would fill. The plan's rule is 70%, and the outline goal (110,384 um2) leaves
room for 19.7 um more of band at the die's width of 302.742 um. At 149.04 um the die is
302.742 x 364.348 um (110,303 um2), M4 and M6 give 5,440 tracks and the crossing nets 72% of
them. The band stays a multiple of 2.16 um, so rows and M4 tracks keep their places against the
banks.

Results
-------

The global route was run as for runs 027 and 028: a session of its own on the tree's database,
with the flow's layer settings, pin access and CUGR on four threads, timed on the global
route's parasitics before the strip nets take their own guides.

=======================================  ======================  ======================
figure                                   run 027 (129.6 um)      run 029 (149.04 um)
=======================================  ======================  ======================
die                                      302.742 x 344.908 um    302.742 x 364.348 um
crossbar cells lifted into the band      3,600                   3,433
tree's delay buffers, mean arrival SS    281, 535.9 ps           283, 542.0 ps
after the tree, setup / hold             -6.1 / -19.4 ps         -5.0 / -42.4 ps
nets across the centre line              3,881                   4,000
global route overflow                    561                     138
overflow, congestion session             557                     103
detoured nets (strip nets)               1,102 (0)               965 (0)
detour length over span, all nets        150 mm                  139 mm
worst stage input, SS                    -330.6 ps               -305.3 ps (38 failing)
=======================================  ======================  ======================

.. code-block:: text

   region                            M2            M3            M4            M5            M6            M7
   band, lowest 20 um          54%   1%      62%   1%      53%   0%      49%   0%      47%   0%      49%   0%
   band, middle                47%   0%      45%   0%      46%   0%      44%   0%      43%   0%      38%   0%

The overflow falls to a quarter, and no band region has more than 1% of its gcells over
capacity on any layer. The detours stay. ``u_reqpath/u_xbar/net32278`` (145 um of span, 461 um
of guides) again climbs from the multiplexers at the band's bottom to the north banks' pin edge
and back down, through a band whose middle is under half full. The fill bus keeps the longest
guides (150 um 3-pin nets at 540 to 656 um). So the band's capacity explains the overflow, but
not the detours: CUGR sends these nets round the band even where it has room. The congestion
session's heat maps, averaged over 20 x 10 um windows, show the load in the band's centre
(x = 80 to 220 um) at 60 to 82% on M2 and M4 along the lowest 10 um and 45 to 70% above, and the
band's ends nearly empty. No window is full. CUGR prices each gcell by the tracks it has left,
so a 150 um run along the centre at 70% likely costs it more than a detour through the emptier
top of the band. That is our reading of the router, not a measured fact, and the next step is to
give the detoured band nets straight guides on this wider band and judge them in detailed
routing (run 026 did so at 129.6 um and left the router 22,777 violations after three passes). The worst stage
input is again a bank return bit whose buffer drives the four ports' multiplexers over 66 fF,
607 ps of wire to the far one.

The session's worst path, -1,353 ps, is the request input ``tp3_req_data[9]`` across the south
bank row, a strip net measured before it takes the guide of its own route, as in runs 027 and 028.

Decision
--------

The band is raised in the flow. It brings the band within the plan's 70% rule and cuts the
global route's overflow from 561 to 138 inside the outline goal, which should shorten the
detailed route (run 027: 12 passes to one marker). It does not fix the detours, which stay the
cause of the band's setup misses. The next top run starts from this floorplan.
