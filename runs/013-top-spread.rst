Top, cells spread over the band, clock trunk, second route
=========================================================

Run 012's floorplan and RTL with three changes, at ``f1cfb28``:

- Placement density 0.6 to 0.3. The top's standard cells fill about
  7,700 um2 of some 44,800 um2 of band, strip and channels (17%). At a target
  of 0.6 global placement packed them into the band's west half and centre
  at 50 to 60% and left its east half nearly empty. The crossbar's gates
  stood at 95 to 99% in 6 um bins at the mouth of the south channel (2,988
  cells in 24 x 38 um: 1,013 AO22, 1,007 AO221 and 847 buffers), which is
  where run 012's global route overflowed on every layer.
- The clock trunk of the plan (``flow/tpf/clock_trunk.tcl``) is wired into
  the tree stage: five BUFx12 up the south channel to the band's centre,
  the strip, band and clock-gate branches built by the tree builder from
  their own roots, a drawn branch to the four bank pins, and the branches
  then balanced on the built tree to the latest group (286 delay buffers).
- The detailed router gets 20 passes in place of 3.

Placement density, in 6 um bins across the band (``place.odb``)::

                                  run 012          run 013
    band, west half and centre    45 to 60%        25 to 35%
    band, east quarter            0 to 5%          0 to 30%
    mouth of the south channel    90 to 99%        46 to 66%

Placement and tree
------------------

==========================  ====================  ====================
figure                      run 012               run 013
==========================  ====================  ====================
setup WNS / TNS, SS, placed -3.8 / -3.8 ps        -46.1 / -482 ps
hold WNS, FF, ideal clock   -3.5 ps               -6.3 ps
CUGR overflow, placed       21,779                1,931
CUGR overflow, with tree    24,649                2,008
nets across the centre      4,091                 3,806
insertion, SS               518 to 607 ps         508 to 575 ps
mean insertion / skew, SS   555 / 89 ps           528 / 67 ps
insertion / skew, FF        311 to 393 / 82 ps    296 to 356 / 60 ps
bank pins ahead of mean, SS 236 to 263 ps         266 ps
hold buffers                8,360                 8,393
setup / hold after the tree -51.6 / -0.9 ps       -107.9 / +11.8 ps
setup TNS after the tree    -3,774 ps             -1,776 ps
SLVT share after the tree   19.1%                 19.5%
==========================  ====================  ====================

Run 013's timing figures come from ``flow/report_timing.tcl`` (what
``make timing-tpf`` runs) on copies of the placed and tree databases, func
mode; the overflow of the placed database from ``flow/tpf/congestion.tcl``
on a copy, and with the tree from the route stage's own global route. The
tree's mean register arrival is 528 ps at SS, 12 ps short of the 540 ps
asked, since one more root buffer would add 27 ps; the counter SRAMs of
pipes 2 and 3 are not ahead of their registers (1.7 and -0.9 ps at SS),
and hold at FF is met without it.

Per layer, on the placed database (mean use and share of gcells over
capacity; ``doc/images/tpf_congestion_layers_run013.png``)::

    region                            M2            M3            M4            M5            M6            M7
    strip                       65%   6%      35%   0%      66%   2%      22%   0%      58%   0%      30%   0%
    south channel               27%   0%      94%  21%      26%   0%      86%   6%      23%   0%      79%   2%
    band, lowest 20 um          56%   2%      49%   2%      52%   1%      45%   1%      46%   0%      48%   1%
    band, middle                46%   0%      43%   0%      46%   0%      45%   0%      42%   0%      36%   0%
    band, top 20 um             45%   1%      41%   0%      47%   0%      30%   0%      42%   0%      22%   0%
    north channel               12%   0%      58%   0%      14%   0%      52%   0%      12%   0%      40%   0%
    over the south banks        52%   0%      77%   5%      47%   1%      72%   3%      38%   0%      53%   0%

What is left over capacity is M3 and M5 in the south channel.

Timing
------

Spreading the cells cost setup: placed WNS -46.1 ps in place of -3.8 ps.
After the tree the worst paths are the four event ports' ready registers
(-92 to -108 ps at SS) and then the L2 link's beat and address registers
(-22 to -50 ps). The worst path::

    tp0_evt_data[23], input delay 400 ps from the reference register   949.0
    pin wire, the pin's own BUFx2 driver, 22.6 fF                     +107.0
    input buffer input671 in the band, 117 um from its pin
    candidate, round robin, across the band and back to the strip     +469.0
    u_evt_in/ready[0] D                                               1525.1
    capture clock on the strip branch (480 ps, 69 ps before the
    reference), uncertainty and setup                                 1417.2
    slack                                                             -107.9

Global placement had pulled 86 input buffers of south and west pins up to
161 um away from their pins, next to their loads, so that the pin's weak
driver drives the long wire. Putting each back beside its pin after global
placement (``flow/tpf/scan.tcl`` at ``edfbf38``, taken out again at
``b790a55`` so that the committed flow rebuilds this run) gives, on the same
floorplan, placed setup -12.0 ps (TNS -38 ps) in place of -46.1 ps (TNS
-482 ps) at SS, func mode (a trial placement outside the project's build,
timed by the same script). It is for the next run.

Routing
-------

The detailed router ran on 12 threads::

    pass 0   Number of violations = 35444.    54 min   peak 31.1 GB
    pass 1   Number of violations = 10278.    46 min
    pass 2   Number of violations = 8522.     24 min   peak 33.5 GB
    pass 3   Number of violations = 3009.     27 min
    pass 4   Number of violations = 2316.     12 min
    pass 5   Number of violations = 2022.     10 min
    pass 6   Number of violations = 1884.      9 min

(passes 0 to 2 of run 012: 125,950, 93,766 and 95,807.) Pass 0's
violations are mostly on M2 (12,030 end-of-line keep-outs, 3,879 shorts,
2,557 end-of-line spacings), the pin-access kind that later passes clear.
From pass 3 the count falls more slowly, and the M6 shorts stay at 443, 420
and 413. We stopped the router early in its eighth pass, since the count would not
reach zero within the session and a stopped router leaves no database. So
there is still no routed top.

Where the violations of pass 5 are (the router's report of that pass, in
12 um squares)::

    the channel's top end and the band's lowest 4 um,
      x 144 to 156, y 108 to 120                     893
      x 156 to 168, y 108 to 120                     470
      x 144 to 156, y 120 to 132                     194
    in the channel below, x 132 to 168, y 0 to 108   269 (255 of them M6 shorts)
    elsewhere                                        196

1,557 of them (77%) sit where the channel between the south banks meets
the band: the banks' return pins at their inner corners, the channel's
vertical traffic on M3 and M5 (94% and 86% of capacity at placement) and the
crossbar's gates all meet there. The M6 shorts in the channel are wires
against the east bank's obstruction, from the cells that placement put in
the channel (the plan draws the channels plain).

Next: keep the channels between the banks free of cells, as the plan draws
them, except the clock trunk's buffers, and keep the band's cells back from
the channel's mouth, so that the wires turning out of the channel have room;
put the input buffers back beside their pins (``edfbf38``); judge both at the
global route, then route again with the 20 passes.

A trial placement at the end of the session (outside the project's build)
put a placement blockage over both channels before global placement, with
the input buffers beside their pins. Detailed placement then failed
(DPL-0036): 227 cells, input buffers and L2 link gates among them, found no
legal site within the legaliser's reach. Global placement had left them in
or beside the blocked channels, so the blockage has to be seen by global
placement as well (a fence, or cells moved out before legalisation); not yet
tried.
