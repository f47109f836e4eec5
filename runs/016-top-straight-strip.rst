Top with straight strip nets, test control trees and a heavier mesh
===================================================================

Run 015's sign-off left four classes of miss at the top, and this run takes
one fix for each, on the same RTL and bank (flow at ``7495b79``, the
implementation SDC at ``d9f3fb0`` from the tree stage on):

- **Strip nets.** The return nets from the crossbar in the band to the
  strip came out of the router up to four times longer than their pins'
  span. A global route of the tree database with every net (CUGR, the
  flow's settings, 18 s) sends 1,196 nets of over 20 um on detours, 171 mm
  in all. Routed with only the 2,395 nets between the band and the strip,
  the same nets run straight (guides 1.005 times the pins' half perimeter,
  none detoured), and routed with the strip's own nets added they still
  do; with the band's nets added the detours come back (1,106). M7 over the
  banks is not the cause: without the M7 straps, or with no reserve on M7,
  the count stays at 1,218 to 1,250. So it is the band's congestion as
  CUGR counts it, although no band layer has more than 64% of its tracks
  taken by the guides. ``flow/tpf/strip_guides.tcl`` now gives each strip
  net the guides of a global route of the strip nets alone (a second
  session, ``strip_route.tcl``), written into the database with their
  flags; every other net keeps its own. On run 015's tree that leaves 915
  detours, all inside the band (the fill bus among them). Routing every net
  over 80 um alone as well left 444, but sent some strip nets round again,
  so it was not taken.
- **Test controls.** Placement repair had strung ``scan_en``'s 20,000
  loads on one chain of some fifty buffers (6.6 ns at SS; shift setup
  -2.2 ns), since the implementation mode leaves its setup untimed, and it
  never buffered ``test_mode`` (3.7 ns of slew), which that mode holds by
  case analysis. ``flow/tpf/test_controls.tcl`` removes the old buffers and
  builds a balanced tree for each, before detailed placement, and placement
  then repairs the slew of the trees' long upper wires. On run 015's
  placement the shift path from ``scan_en`` then had 3.96 ns to spare.
- **IR drop.** A trial on run 015's routed layout (the sign-off's own
  analysis with the straps widened in place) gave VSS 4.39% as routed,
  3.21% with M8/M9 at 4 um, 3.99% with M7 at 1.2 um, and 2.40% with both
  M7 at 1.2 um and M8/M9 at 8 um of metal per 25 um. The mesh is now 2 um
  straps every 6.25 um on M8 and M9 (the deck's largest width), with M7
  straps of 1.2 um.
- **Clock model.** Run 015's extracted clock nets came to 60 to 65 ohm and
  0.2 fF per um of their pins' span, against the 19 ohm/um of the M5 model
  that the tree was balanced on; the band's deeper branch then reached its
  leaves 80 ps after the strip's (leaf inputs at 575 and 496 ps) and the
  tree spread over 136 ps. The tree is now estimated with the platform's
  mean clock resistance (51 ohm/um).

Two smaller changes: the channel is drawn at 11.952 um, one M3 pitch less,
so that it measures under 12 um once the east banks sit on the tracks; and
pins keep 1 um from the die's corners, since the wider M7 straps had pushed
``tp0_req_data[4]`` onto the track at x = 0, where the detailed router found
no way in (DRT-0255, the first attempt of this run).

The tree stage's hold repair stopped short (-61 ps left with its 20 ps
margin, most of it scan inputs of chain heads and the L2 read data), so hold
is now also repaired on the global route (``flow/tpf/grt_repair.tcl``): on
this run's first tree, 649 endpoints at -41.6 ps at FF went to +10.0 ps.

Placement, tree and route
-------------------------

==================================  ====================  ======================
figure                              run 015               run 016
==================================  ====================  ======================
setup WNS / TNS, SS, placed         -14.0 / -48 ps        -19.4 / -68 ps
insertion, SS (tree estimate)       511 to 569 ps         510.5 to 577.6 ps
mean insertion / skew, SS           536 / 58 ps           532 / 67 ps
insertion / skew, FF                298 to 349 / 51 ps    304 to 398 / 93 ps
strip branch delay buffers          238 ps                275 ps
hold buffers of the tree stage      7,767                 7,120
setup / hold after the tree         -36.1 / +16.2 ps      -9.2 / -44.3 ps
hold on the global route, FF        not repaired          -21.4 to +20.0 ps
CUGR overflow with the tree         172                   260
strip nets with their own guides    none                  2,406
detailed route                      47 min, 3 left        69 min, 0 left
==================================  ====================  ======================

Timing figures from ``flow/report_timing.tcl`` on ``place.odb`` and
``cts.odb`` (func mode, placement parasitics); the tree's insertion is now
estimated with the platform's clock resistance, so the two columns' clock
rows are not on the same model. The hold figures on the global route are the
repair's own, with the flow's 20 ps margin. The detailed router on 14
threads (peak 38.9 GB)::

    Number of violations = 28465, 6848, 5221, 254, 21, 3, 3, 0

Sign-off
--------

``signoff run -j 14 --record signoff/tpf.toml`` on the routed top, all three
modes, 21 minutes: SIGNOFF FAIL, 22 checks pass (lock, placement, size,
structure, design, bench, equiv, crossings, coverage, grid, gatesim, macros,
parasitics, corners, power, mutants, lvs, rtl, exceptions, constrained, sdc,
goals)::

    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 56 of 'Max. horizontal width of M7 : 640nm'
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 121.84 ps (at most 60), u_fill/fill_data[286]$_DFF_P_/CLK; 3 of 7397 pins over
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row tpf:ir: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row tpf:routing: remove the row
    FAIL  levels       0 of 1 items passed
            fail tpf_bank: build/signoff/tpf_bank.full/report.json says PASS, but changed since: rtl/tpf_matcher.sv

==========================================  ====================  ====================
figure (sign-off)                           run 015               run 016
==========================================  ====================  ====================
setup, func SS                              -1,228.5 ps (952)     -248.4 ps (207)
setup, func TT / FF                         -990.7 / -839.5 ps    -78.9 / +5.2 ps
hold, func SS / TT / FF                     -33.9 / -30.9 / -32.6 +29.3 / +19.8 / +7.6 ps
setup, shift SS                             -2,216.6 ps           +783.9 ps
hold, shift SS / FF                         not recorded          -1.4 / -7.5 ps
output setup, SS                            -302 ps (scan_out)    -37.3 ps (scan_out[21])
slew over 320 ps at SS                      1,671 pins            1,277 pins
capacitance over the limit at SS            39 pins               22 pins
IR drop VSS / VDD                           4.40% / 3.17%         1.85% / 1.49%
router violations / drc                     3 / pass              0 / 56 M7.W.2
power, func workload                        179.05 mW             178.29 mW
die                                         302.8 x 344.9 um      302.742 x 344.908 um
==========================================  ====================  ====================

The ``ir`` and ``routing`` failures are the pending rows that this run made
stale; they are removed. ``levels`` fails because ``rtl/tpf_matcher.sv``,
which the bank's sign-off lists among its sources, changed in a comment after
the bank was signed off; the bank's sign-off is run again below.

Diagnosis
---------

- The strip nets now run straight: the worst path at SS is no longer a
  strip net but the band part before it, ``u_bank1/ret_data[2]`` fanned out
  by one buffer to the four port multiplexers along the band's bottom (five
  pins 154 um apart, routed at 76 fF, 0.56 ns of wire, 1.34 ns of slew at
  the multiplexer). It is one of the band nets that CUGR still detours (915
  on run 015's tree), and the same nets make up the slew and capacitance
  faults (623 pins in the crossbar, 182 on the fill bus, whose 5-pin nets to
  the four banks reach 125 fF). The next step is the band's long nets: a
  route of their own, or buffers on them after the global route.
- M7.W.2: the M7 straps were widened to 1.2 um for the IR drop, and the deck
  allows M7 at most 640 nm wide. The drop now has room (1.85% against 2.5%),
  so the same metal goes into twice as many straps of 0.544 um (pitch
  5.4 um), a change for the next run.
- The clock slew at TT is one leaf net of the fill register's gated branch
  that gathers 16 flops along 150 um of the band; the tree builder's
  clusters need a diameter limit there.
- The shift hold misses are ``reg_rst_n`` into its synchroniser's first
  stage (1 to 8 ps), which the shift mode times as an ordinary input.

Own checks and flat timing
--------------------------

The bank's sign-off was run again first (``make signoff-tpf_bank``): SIGNOFF
PASS, 27 checks, the same figures as run 011. Then, on the routed designs:

=====================================  =====================================
check                                  run 016
=====================================  =====================================
``make check-routed``                  pass, channels 11.968 um
``make design-checks``                 pass: SLVT 19.1% top, 23.5% bank;
                                       utilisation 65.5% top, 58.5% bank
``make scan-map scan-sim``             pass, 25 chains, 19,733 flops
``make reset-xsim-netlist``            pass
``make clock-tree``                    SS: 415.8 to 563.0 ps, skew 147.1 ps
                                       (FAIL); FF: 270.0 to 352.1 ps, skew
                                       82.1 ps
``make handoff``                       both levels' views written
=====================================  =====================================

Flat timing of both levels (``make flat-timing``, extracted)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  result
    func   SS        -393.0     -11333.2       -1.2         -1.2  FAIL
    func   FF         -78.8        -78.8       -1.2         -1.2  FAIL
    mbist  SS        -393.0     -11333.2       -1.2         -1.2  FAIL
    mbist  FF         -78.8        -78.8       -1.2         -1.2  FAIL
    shift  SS         783.9          0.0      -10.6        -13.2  FAIL
    shift  FF         888.7          0.0       -7.5         -8.1  FAIL

The flat setup at SS is worse than the top's own (-248 ps) on a path the
bank's view hides: ``u_fill/fill_data[401]`` into ``u_bank0``'s SRAM write
register over the detoured 5-pin fill net (968 ps of wire). The clock tree's
skew at SS comes from the bank pins' lead: the top leads them by run 011's
252 ps of bank insertion, and the banks' flops now arrive at 445 to 483 ps
against the top's 497 to 563 ps, so the lead should be cut by some 50 ps.
The hold of the flat run (-1.2 ps) is within a few picoseconds of the
top's own, where run 015's flat run was 27 ps worse.

Not run: the ECO stage on this run's routed top.
