Bank, first placement
=====================

The first run of ``tpf_bank`` on its own RTL went through synthesis, floorplan
and placement with ``make tpf_bank-place``. The flow had been brought up on a
stand-in bank with the same ports, which is not kept. Timing below is placed
timing with ideal clocks at the slow corner (SS, 0.63 V, 100 C), with the
specification's 5% OCV and 10% on the SRAMs' typical view, and is an estimate.

Synthesis
---------

Yosys gave 9,395 cells and 6,968 um2 (5,618 um2 of it the four SRAMs), against
the plan's 22,000 cells. Per module::

     9395 6.97E+03 tpf_bank
     1455  225.392 tpf_bank_queue$tpf_bank.g_port[0].u_queue   (and ports 1 to 3 alike)
     2835 5.97E+03 tpf_bank_sram$tpf_bank.u_sram

The scan swap replaced 3,084 flops by SDFH, and the stitch made four chains of
771 flops.

Floorplan
---------

At 54% of the synthesised area and an aspect ratio of 0.68 the core came out at
138.8 x 94.2 um, smaller than the plan's 150 x 102 um because the bank is
smaller than estimated. The SRAM row sits on the south edge against the east
edge, in the order MY R0 MY R0, with two collar channels of 14 um, and leaves
about 48 um of logic west of the row and 8 um above it.

Results
-------

The second column is the rerun after the fixes below (supplies connected after
placement, and ``scan_en`` given the whole cycle in the implementation mode).
Func and mbist gave the same figures, since the bank has no mode pin of its
own.

============================  ============  ============
figure                        first run     after fixes
============================  ============  ============
setup WNS, slow, func/mbist   +11.9 ps      +10.5 ps
setup TNS, slow               0             0
hold WNS, fast (ideal clock)  -15.5 ps      -14.7 ps
utilisation (cells+SRAM)      57%           57%
global route usage            16.7%         16.7%
global route overflow         0             0
SLVT share of cells           not taken     20.3%
check_floorplan               5 failures    pass
============================  ============  ============

The worst path runs from ``grant_port[0]`` through the queue's pop logic to
``g_port[2].u_queue/count[4]``, 335 ps of the 400 ps inside budget::

    600.0  600.0 v input external delay
     52.8  655.7 v input538/Y (BUFx2_ASAP7_75t_L)
    ...
     19.2  934.7 v g_port[2].u_queue/_2402_/Y (AND2x2_ASAP7_75t_SL)
                 11.9   slack (MET)

Global routing of the placed design used 16.7% of the resources with no
overflow (M3 31%, M2 16%). Hold is left to the clock tree stage.

Faults found
------------

``scripts/check_floorplan`` passed the stand-in but failed this run::

    FAIL input529/VDD not on a POWER net

The port buffers and the repair cells added during placement had no supply
connection, because ORFS connects supplies only when the grid is built. A
``global_connect`` after detailed placement (``flow/tpf_bank/place.tcl``)
fixes it. The second fix came from the first clock tree (run 002). The run of the early sign-off with a trial configuration passed lock,
placement (taps), exceptions, constrained and sdc once the configuration gave
the ports' driver, load and shift budgets.

Not checked
-----------

Routing, IR drop and all sign-off checks after placement were not run.
