Top, first placement and global route
=====================================

The top ``tpf`` was synthesised with the bank as a black box, floorplanned,
placed and globally routed with ``flow/tpf``. No placed bank with views
existed yet, so a provisional abstract stood in: the bank's port list from its
RTL, the plan's outline of 150.012 x 102.06 um, every signal pin on M5 along
the pin edge, obstructions on M1 to M6, supply pins on M6, and a Liberty view
built from the bank's budgets (400 ps clock to output, 350 ps setup). Every
figure below rests on that abstract and on placement parasitics, and is an
estimate.

Two runs are reported. The first used the RTL as it stood when the flow was
brought up. The second used the RTL after the residency and counter changes
(commit ``0645aa1``) and added one setup repair after detailed placement.

Synthesis and floorplan
-----------------------

======================================  ============  ============
figure                                  first RTL     later RTL
======================================  ============  ============
cells after synthesis                   43,526        45,258
of them in the return crossbar          9,688         9,688
flops swapped to SDFH                   7,317         7,351
die (um)                                312.0 x 315.9 312.0 x 315.9
utilisation, banks included             71%           71%
======================================  ============  ============

The cell count is over the configuration's ceiling of 36,000 already at
synthesis. The top's own cells cover about 7,000 um2, a fifth of the band,
strip and channel together, so wiring and not area sizes the band.

The stitch made eight ``clk`` chains of 903 to 905 flops and a ``reg_clk``
chain of 79, which ``scripts/check_floorplan_top`` walks through the port and
repair buffers. The chains are within 10% of the 1,000-flop limit.

Placed timing
-------------

Slow corner (SS, 0.63 V, 100 C), ideal clocks, 5% OCV, 30 ps setup
uncertainty, scan flops and clock gates in place. Func and mbist gave the same
figures on the later RTL.

==========================  =============  ===============================
figure                      first RTL      later RTL, one setup repair
==========================  =============  ===============================
setup WNS, func             -475.5 ps      -189.3 ps
setup TNS, func             -396 ns        -118 ns
setup WNS, fast corner      -85.4 ps       +71.8 ps
hold WNS, slow / fast       +11.7 ps / -   +5.9 ps / -5.7 ps
==========================  =============  ===============================

The target of -50 ps is missed. The worst paths of the later RTL by end point
group are these:

=================================  =========  =========  ==============================
from, to                           endpoints  worst      cause
=================================  =========  =========  ==============================
residency to residency             831        -189.3 ps  evictable vector from next state
residency to counter pipelines     160        -168.3 ps  ``read_blocked`` after the grant
``l2_arready`` to the AR register  90         -147.3 ps  pin far from the link
residency to L2 link               67         -109.2 ps  ``id_stale`` after the grant
residency to dispatch              4          -86.6 ps   miss after the grant
``tp3_req_valid`` to mode control  4          -76.7 ps   idle detect from the pin
=================================  =========  =========  ==============================

The residency paths share one cone. It starts at ``took_valid``, runs
through the slot compare and the victim choice to the fetch grant
(``u_fetch/_604_``, at 791 ps) and then back into the table's next state::

     70.2   70.2 v u_residency/took_valid[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     ...
     55.5  718.7 ^ u_residency/_37211_/Y (OR5x1_ASAP7_75t_SL)
     72.7  791.4 ^ u_fetch/_604_/Y (AND3x1_ASAP7_75t_R)
     ...
     24.8 1131.0 ^ u_residency/_38613_/Y (OA211x2_ASAP7_75t_SL)
              -189.3   slack (VIOLATED)

The grant is needed by the evictable vector, the counter pipelines, the L2
link and the dispatch of misses all in the same cycle. Registering the grant
before those users, or computing the evictable vector from the registered
state and masking the granted slot a cycle later, would cut the cone in half.
The lookup, matcher and return crossbar no longer appear: the occupancy path
of the matcher (-640 ps before repair) met after sizing, and the crossbar ends
in the strip registers with positive slack.

``l2_arready`` arrived 550 ps into the cycle at the west end of the north
edge and needed four wire buffers (260 ps) to reach the link in the band. The
handshake, ID and response pins now sit at the mouth of the north channel.
``tp3_req_valid`` reaches ``u_mode/table_clear`` through the request path's
idle detection without a register.

Global route
------------

``flow/tpf/congestion.tcl`` routed the first placement on M2 to M7 with the
platform's 0.25 adjustment.

=================================  ===============  ===============
figure                             FastRoute        CUGR
=================================  ===============  ===============
total overflow                     430,696          242,921
nets with overflow                 not reported     35,419
M3 usage                           73.6%            not reported
M7 usage                           13.6%            not reported
runtime                            27 min           2.5 min
=================================  ===============  ===============

FastRoute gave every layer over the banks zero capacity, M7 included. A small
test with one bank and 50 straight M7 nets across it showed why: with the
bank's obstruction on M1 to M5 the M7 resources covered the whole die, and
with M6 obstructed as well they covered only the area outside the bank, and
the nets went around it. CUGR routes over the bank on M7 in the same test, so
the script uses it.

With CUGR the banks' M7 carries little, and the overflow sits in the middle
third of the band (x from about 70 to 200 um) over the crossbar and in the
middle of the south strip. The band's two ends are nearly empty. 3,790 nets
have pins on both sides of the vertical centre line. The placer packs the
crossbar at the target density of 0.6 in the middle of a band that it fills
to a fifth, and pulls the strip's return registers toward the channel.

Two more placements of the first RTL tested the obvious remedies, each routed
with CUGR:

=====================================  ================  =============
placement                              total overflow    nets crossing
                                                         the centre
=====================================  ================  =============
band 99.9 um, density 0.6              242,921           3,790
band 79.92 um, density 0.6             369,132           3,968
band 99.9 um, density 0.35             263,869           4,229
=====================================  ================  =============

A band of 80 um overflows half as much again, so the band is not made smaller.
A lower density spreads the cells but not the demand: the middle of the band
and of the strip stay red, and the south banks' M7 stays nearly unused. The
band height is therefore not settled by these runs. What they show is that
the crossbar's wiring has to be steered: the return registers belong under
their own port's pins, so that their wires climb straight over the banks on
M7, and each port's 4:1 mux belongs above its own quarter of the strip, so
that the crossing of the centre line is spread over the band's height. A first try at the return registers failed. One inclusive region per port in
the strip, filled with that port's 534 return registers before global
placement of the later RTL, gave a global placement whose global route
overflowed by 978,844 (5,296 nets across the centre line), and detailed
placement was stopped after 30 minutes without finishing. The script was
dropped. Placing the registers by script after global placement, or a
fence per port for the band's muxes as well, is still to be tried.

Other findings
--------------

- Bank pins on both M3 and M5 cannot be placed MY or R180. With the
  platform's tracks the two layers' offsets differ by 3 nm modulo 12 nm, so
  no shift of a mirrored bank puts both on the top's tracks (``MPL-0005`` on
  an abstract written from the bank's tree database). Pins on one of the two
  layers, or an M3 track offset in the bank equal to M5's, would fix it.
- The first SDC named the crossing flops' pins, which the scan swap destroys,
  and left ``set_false_path -hold -from`` with no objects in the floorplan's
  written SDC. ``flow/tpf/swap.tcl`` takes those exceptions out before the
  swap and reads the SDC again after it.
- The cells that placement adds had no supply until ``flow/tpf/place.tcl``
  connected them, which ``scripts/check_floorplan_top`` reported.

Not checked
-----------

Clock tree, hold with a built tree, routing, IR drop and sign-off were not
run. The mbist figures were taken only on the later RTL. The band and density
comparisons used the first RTL and FastRoute figures only for the first
placement. The early sign-off (``signoff run signoff/tpf.toml --early`` on the
later netlist) passed lock, exceptions and constrained and failed sdc, since
no port entry of the configuration covers ``scan_in[15:0]``, ``bist_done`` and
``bist_fail`` in func and mbist.
