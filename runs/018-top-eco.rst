ECO stage on run 017's routed top
=================================

The ECO stage (``scripts/eco.tcl``, ``make tpf-eco``, commit eb0eecc) ran on run 017's routed
database as a stage of the flow, with 14 threads for extraction and routing and one for repair.
Its sessions and their wall times:

======================================================  =========
session                                                 time
======================================================  =========
extraction, with the platform's via resistances         2 min
func round: repair of slew, load, setup and hold        25 min
mbist round                                             8 min
shift round (hold only)                                 4 min
guides: global route of every net, strip nets' own      2 min
detailed route of 2,083 nets                            stopped in its third pass, 62 min
extraction and the three modes timed again              not reached
======================================================  =========

The three modes were timed on the input beside the repair rounds.

Findings that shaped the stage
------------------------------

- **Via resistance.** The kit's technology LEF gives the cut layers no resistance, so
  ``extract_parasitics`` took every via as a short. On run 016 the stage's first attempt timed
  func at -161 ps at SS where sign-off, whose extraction sets the cut resistances, gave -248 ps.
  The extraction session now sets the platform's via resistances (``setRC.tcl``, 17.2 ohm on V1
  to V3 down to 6.3 ohm on V8) on the cut layers first.
- **Guides of the changed nets.** The global router skips a net that has wires and does not
  count those wires, so a global route in the routed database routes the changed nets as if
  they were alone. On run 016 the first pass of the detailed route then left 47,531 violations
  after 47 minutes (36.8 GB). The guide session now takes every wire off and routes every net,
  then gives the strip nets their own guides as the flow does, and hands back only the changed
  nets' guides. On run 016's repaired layout this lengthened those guides from 167 to 219 mm.
- **Modes in turn, one route.** A session times one mode, since two OpenSTA modes in one session
  abort the parasitics estimator. Each round's changed nets lose their wires and are timed on
  placement estimates in the next round, with their stale figures dropped from the SPEF
  (``scripts/spef_drop.py``). One detailed route then takes every net without wires, with the
  nets of the route's own remaining violations (16 on run 017).
- **Scan inputs.** The first attempt stopped at -63.6 ps on ``u_bank1/scan_in[0]``: the bank's
  view checks ``scan_in`` against ``clk`` whatever ``scan_en`` is. Setup from the scan inputs is
  now false in func and mbist, proved by ``make scan-entry`` (commit adb4843).

Figures
-------

Timing by the stage's own sessions (OpenSTA on its extraction, 5% OCV, the SDC's uncertainty).
Hold is counted against 0; the rounds repair it to the flow's 20 ps margin.

=====================  ===================================  ===================================
figure                 before (run 017 routed)              after the rounds, estimates
=====================  ===================================  ===================================
func SS setup          -1,023.2 ps, TNS -42,420 ps          -54.0 ps, TNS -54.0 ps
func FF setup          -698.7 ps                            +98.3 ps
mbist SS setup         -1,023.2 ps                          -44.3 ps, TNS -45.9 ps
func hold SS / FF      +2.7 / -6.5 ps                       +37.6 / +20.0 ps
shift hold SS / FF     +0.1 / -7.0 ps                       +28.5 / +6.6 ps
slew misses SS / FF    1,113 / 754                          504 / 354
load misses            6                                    0
cells added / resized  none                                 624 / 637 (func 576 / 460)
=====================  ===================================  ===================================

The detailed route did not finish. Its passes left 26,540 violations (23 minutes) and 3,213 (20
minutes), and 60% into the third, with 2,812 left, the router stopped on an error:

.. code-block:: text

   [ERROR DRT-1231] Pin u_residency/g_slot\[15\].slot_count\[3\]$_SDFF_PP0_/SI does not have access point

That flop and its scan net (``net44738``, to the hold buffer ``hold44764`` beside it) were left
as they were by every round: the net kept its wires and, like every unchanged net, had its
guides taken off for the route. A later pass tries to route again every net that a marker
touches, and this one had no access point, most likely because the router assigns access points
only to the pins of nets that have guides. So the stage ended with no routed result, no figures
after it, and no finish or sign-off of this run. The next attempt keeps the guides of the nets
around the changed ones (or of every net whose wires a marker may touch) and is tried on the
bank's copy first, whose route is far shorter.

What is left
------------

Repair cannot mend the strip nets that run round the die (run 017's record): resizing and
buffering judge a net by its placement, so the 504 slew misses left after the rounds at SS are
mostly on those detoured nets (``wire36900/A`` at 2.6 ns), and their cure is a straight route.
The stage's detailed route costs about as much as a full one, since the router works over the
whole die however few nets it routes (first pass 23 minutes, 26,540 violations, against 24
minutes and 33,719 in run 017's own route).
