Top routed to GDS, first full sign-off of the top
=================================================

Run 014's flow with two changes, at ``b10b9a0``:

- Pins keep the distance that the layer's spacing table asks beside a supply
  strap (72 nm on M4 to M7), not that of two wires of minimum width
  (``flow/tpf/pins.tcl``). On the new floorplan none of the 3,157 signal pins
  lies within 72 nm of a strap of its layer (a one-off check on
  ``floorplan.odb``).
- The rows on the die's south and north edges are cut before tapcell
  (``flow/tpf/channels.tcl``): one row, the lowest.

The finish stage then gained one step (``flow/tpf/final_report.tcl``): the clock trunk's ten buffers and their output nets
share names (``clock_band`` and others), which the database allows and
Verilog does not. Yosys stopped reading the first netlist there, in the
sign-off's ``equiv`` check, so such nets take the suffix ``_net`` before the
views are written. Only the finish stage was run again.

Placement, tree and route
-------------------------

==========================  ====================  ====================
figure                      run 014               run 015
==========================  ====================  ====================
setup WNS / TNS, SS, placed -26.8 / -122 ps       -14.0 / -48 ps
hold WNS, FF, ideal clock   -3.8 ps               -5.7 ps
insertion, SS               508 to 562 ps         511 to 569 ps
mean insertion / skew, SS   532 / 53 ps           536 / 58 ps
insertion / skew, FF        297 to 349 / 52 ps    298 to 349 / 51 ps
bank pins ahead of mean, SS 241 ps                245 ps
hold buffers                7,724                 7,767
setup / hold after the tree -28.1 / +5.0 ps       -36.1 / +16.2 ps
setup TNS after the tree    -1,849 ps             -1,454 ps
CUGR overflow with the tree 178                   172
tree stage                  18 min                14 min
detailed route              63 min, 24 left       47 min, 3 left
==========================  ====================  ====================

Timing figures from ``flow/report_timing.tcl`` on copies of ``place.odb``
and ``cts.odb`` (func mode, placement parasitics). The detailed router on 14
threads (peak 32.9 GB)::

    Number of violations = 27749, 6090, 4463, 296, 46, 7, 7, 3, 3, 3, 3, 3

The three that are left are M6 spacing and end-of-line faults of two nets
against ``u_bank0``'s obstruction at its east edge, x 145.14 um, y 107.2 to
107.4 um, inside the south channel.

The worst path after the tree is still ``l2_arready`` to the AR address
registers (-36.1 ps): the north pins of the L2 handshake stand over the
north channel, which is now plain, so their input buffers sit in the band
about 100 um away and the pin's own driver carries the wire.

Sign-off
--------

``make signoff-tpf`` (``signoff run -j 12 --record signoff/tpf.toml``) on the
routed top, all three modes, 23 minutes::

    PASS  lock, size, placement, design, equiv, rtl, bench, coverage, mutants,
          gatesim, grid, macros, lvs, drc, parasitics, corners, power, clocks,
          constrained, exceptions, sdc, levels, goals
    FAIL  structure    13 constant outputs and 1 unread input not listed
    FAIL  crossings    76 crossings between clk and reg_clk with no entry
    FAIL  electrical   0 of 19 items passed
    FAIL  slack        31 of 54 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  routing      5 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    SIGNOFF FAIL tpf (not signed off): 23 passed; failed: structure, crossings,
    routing, ir, slack, electrical

    figures: synth_cells=44734 die_area_um2=1.0443e+05 cell_area_um2=8802.2
    wire_length_um=1.7034e+06 power_mw=179.05 setup_slack_ns=-2.2166
    hold_slack_ns=-0.033893 timed_endpoints=67157

``drc`` ran its deck on 217 of the die's 1,085 windows, as sign-off draws
them. ``routing`` finds the router's three faults again. ``size`` passes,
since sign-off allows 1.5 times the planned 36,000 cells, buffers and ties
aside, so the pending row ``tpf:size`` came out.

``structure`` and ``crossings`` had never run at the top: the AXI burst
fields are constant by design (ARLEN 31, ARSIZE 6, ARBURST INCR) and only
``l2_rresp[1]`` is read, and the register port's four-phase handshake
crosses between ``reg_clk`` and ``clk``. Both are now listed in
``signoff/tpf.toml`` with their reasons.
``signoff run --only structure,crossings`` (its own ``--out``) then passed
both: 7 of 7 and 11 of 11 items.

``slack``, from the router's wires as sign-off extracts them::

    setup/func/SS   -1.2285 ns, 952 of 17,669 endpoints miss, by 100.6 ns in all
                    u_reqpath/u_xbar/g_check[0].expected[3] to u_reqpath/u_xbar/tp_ret_data[1601]
    setup/func/TT   -0.99068 ns, 95 endpoints
    setup/func/FF   -0.83947 ns, 50 endpoints
    output_setup/func/SS  -0.30232 ns, scan_out[23], 6 endpoints
    hold/func/SS    -0.033893 ns, l2_rdata[291] to u_l2_link/beat_data[291], 23 endpoints
    hold/func/FF    -0.032627 ns, the same path, 238 endpoints

(mbist gives the same.) In shift the worst is ``scan_en`` into the strip's
scan flops, -2.2166 ns at SS over 921 endpoints. The worst path is a crossbar multiplexer in the
band driving its return register in the strip::

    u_reqpath/u_xbar/_09996_/Y (AO221x2_ASAP7_75t_SL)  138.1 fF        1.1690
    place29297/Y (BUFx3_ASAP7_75t_L)                   +1.4394 ns      2.6084

The multiplexer stands at (97.0, 135.8) um and the buffer at (142.5, 7.6)
um, 173 um apart, and the extracted net holds 137 fF. In sign-off's DEF the
net (``net14000``) is 731.6 um long: 204.5 um on M2, 44.8 on M3, 160.8 on
M4, 66.1 on M5, 1.0 on M6 and 254.3 on M7, of which about 220 um run up the
die's east edge at x = 302.4 um, from y = 228 um down to 7.8 um, and the M2
part along the strip back west. The return nets that run from the band down
to the strip came out of the router up to four times longer than placement
estimated, around the south banks rather than over them. The detour is the
global router's own: its guide for ``net14000`` (``route.guide``) climbs to
the band's top, runs east on M2 to the die's edge and down it on M7, where
the straight way down is M7 over ``u_bank0``, which every band-to-strip and
port wire shares (the bank's abstract obstructs nothing above M6). Yet M7
over the south banks is not full by the router's own count: ``make
congestion-tpf CONGESTION_STAGE=cts`` on the tree gives (mean use and share
of gcells over capacity)::

    region                            M2            M3            M4            M5            M6            M7
    south channel               29%   0%      90%   1%      29%   0%      81%   0%      26%   0%      76%   0%
    over the south banks        52%   0%      67%   2%      47%   0%      46%   0%      36%   0%      55%   0%

so why the guide leaves the straight way is still to be found. And the
flow times nothing after routing (the incremental repair after the global
route is off, since only FastRoute supports it). The same nets give 39 of the
``electrical`` check's capacitance faults (up to 138.1 fF against 92.2 fF).

``electrical``: 1,671 pins over the 320 ps slew limit at SS (median 0.45
ns). The worst, 3.6 to 3.7 ns, are on ``test_mode``, which no repair buffers
because every mode holds it by case analysis: the clock gates' SE pins and
the reset synchronisers' bypass. The rest are the long return nets above.

``ir``: VSS 4.40% (30.8 mV at ``u_bank0``, 72.7, 63.7 um) and VDD 3.17%
(22.2 mV at ``u_bank3``) against the top's 2.5%: the drop is worst inside
the banks, which take their supply through the top's M7 straps onto their
M6 pins.


Own checks on the routed design
-------------------------------

``make flat-timing`` (both levels' final netlists and sign-off's SPEF, the
banks by ``-path``, one session a mode and corner; the bank's netlist from
``build/tpf_bank/final.v``, since the bank's sign-off folder held no
``layout/final.v``)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  result
    func   SS       -1228.5    -103382.5      -60.5      -1888.9  FAIL
    func   FF        -839.5     -10910.2      -33.7      -2125.5  FAIL
    mbist  SS       -1228.5    -103382.5      -60.5      -1888.9  FAIL
    mbist  FF        -839.5     -10910.2      -33.7      -2125.5  FAIL
    shift  SS       -2187.5   -1032940.1      -63.0      -2317.4  FAIL
    shift  FF         763.7          0.0      -34.2      -2265.6  FAIL

Setup agrees with sign-off's per-level figures; hold at SS is 27 ps worse
flat (-60.5 against -33.9 ps), a path between the levels that the bank's
timing view hides.

``make clock-tree`` (extracted, from ``clk`` to every flop and SRAM pin of
both levels)::

    FAIL clk  SS  19670 sinks, insertion 626.7 ps (cap 590), skew 136.2 ps (cap 100), shortest 490.4 ps
    PASS clk  FF  19670 sinks, insertion 403.0 ps (cap 590), skew  92.7 ps (cap 100), shortest 310.3 ps
    top flops at SS 532.7 to 626.7 ps, bank flops 519.6 to 561.1 ps, bank SRAMs 490.4 to 519.3 ps

The routed tree is slower and wider than the M5 wire model gave (511 to 569
ps at SS on placement wires).

Passing: ``make scan-map`` (25 chains, 19,733 flops, none over 1,000, no
mixed clocks; map in ``build/handoff``), ``make scan-sim`` (every chain
shifts its pattern on both final netlists), ``make reset-xsim-netlist`` (no
control output unknown after each reset, both final netlists), ``make
design-checks`` (top: SLVT 19.3% of 65,595 logic cells, utilisation 65.4%,
16 BIST signals into each bank; bank: SLVT 23.5%, utilisation 58.5%).
Failing: ``make check-routed``, on the channels' 12.004 um.

ECO trial
---------

``make eco-test BLOCK=tpf`` on a copy of ``route.odb`` (6 threads), after the
sign-off run. Its own extraction gave setup -1,157.1 ps at SS and hold
-34.6 ps; hold repair took hold to -8.0 ps in 140 rounds, and legalisation
then failed (DPL-0036) on 46 filler cells, since the routed database
carries its fill and the script took it out only after repair. The script
now takes the fill out first and puts it back after the route
(``scripts/eco.tcl``).

A second trial with that change (12 threads) legalised the hold buffers
without a failure, and then stopped inside the hold repair's incremental
global route::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The ECO session's full global route overflowed by 117,796 against the
flow's 172: it routes with the stock layer range and reserves, not with the
flow's own (``flow/tpf/grt_layers.tcl``), and its incremental routes do not
allow congestion.

A third trial (7 threads) first sources the block's own global-route layer
settings, allows the overflow that the flow allows, and gives the detailed
router the stock layer range back after the incremental route
(``scripts/eco.tcl``). Its global route overflowed by 172, as the flow's.
Hold repair reached +20.0 ps (the 20 ps margin); setup repair took the
violating endpoints from 758 to 54 and TNS from -80.2 to -10.4 ns, but not
the worst path (-1,157.1 to -1,021.9 ps, on the extraction before the
repair): sizing and buffers cannot shorten a 732 um detour. It added 1,087
cells, resized 1,044 and removed 60, and sent 3,061 nets to the detailed
router, which was halfway through its first pass (12,874 violations so far,
29.5 GB) when we stopped it to land the session. So the ECO stage has still not run through on the top.

Next
----

- Time the routed wires and repair them: the ECO stage on the routed
  database with sign-off's extraction (``scripts/eco.tcl``), and keep the
  band-to-strip return nets off M2 and M3 in the channel (layer range or
  promotion), so that the global router puts them on M7 over the banks.
- Buffer ``test_mode`` by hand (``insert_buffer``), as repair leaves nets
  under case analysis alone.
- A denser M7 pick-up over the banks, or more source points, for the drop.
- A row pocket at the top of the north channel for the L2 handshake's input
  buffers, or a register stage on ``l2_arready`` in the RTL.
- The channel measures 12.004 um after the banks are put on the tracks, and
  the floorplan check (``make check-routed``) wants at most 12 um: one site
  less in ``TPF_CHANNEL``.
