ECO stage on run 019, with every net routed again (stopped by a machine replacement)
====================================================================================

Run 018's ECO stage routed only the nets its rounds changed and stopped on DRT-1231. The stage
now (commits ``c6eb05f``, ``0e794be``, ``5ff90cc``) takes every routable net's wires off and routes
every net on the guide session's global route, with the flow's router settings and up to 20
passes (``ECO_ROUTE_ALL``), cuts the cut layers' resistances in one script shared with the top's
final report (``scripts/cut_resistance.tcl``), and repairs setup with 15 ps in hand
(``ECO_SETUP_MARGIN``), since routing every net again moves slack.

Test on the bank first
----------------------

``make eco-test BLOCK=tpf_bank ECO_THREADS=6 ECO_REPORT_THREADS=1`` on the bank's routed database:
the func round added 67 hold buffers; the full route then left, after 20 passes, 2 metal
spacing violations on M3 (``clk`` against ``ret_data[119]`` and ``fill_data[134]``, at x = 72.7
and 99.5 um). Setup went from +7.3 to -2.6 ps at SS (TNS -11.9 ps) and hold from +3.6 to -0.0 ps
at FF, with 2 slew misses, and the test's own check failed on the router's 2 violations. The
bank keeps its run 011 layout, which passes sign-off without the stage (``ECO_tpf_bank = 0``).

On the top
----------

``make tpf-eco`` on run 019's routed database. The func round, on the extraction:

====================  =======================  ==========================
figure                before (run 019 routed)  after the func round
====================  =======================  ==========================
func setup, SS        -776.8 ps (TNS -10.3 ns) -52.4 ps (TNS -76.1 ps)
func setup, FF        -366.8 ps                +99.4 ps
hold SS / FF          -0.9 / -0.0 ps           +35.3 / +20.0 ps
slew misses SS / FF   1,120 / 669              373 / 235
cells                 none                     756 added, 702 resized (212 of them in the
                                               outline), 2 removed, 2,345 nets changed
====================  =======================  ==========================

The mbist and shift rounds and the guide session also ran. The full detailed route had begun
when the machine was replaced, which ended every run; no figure after the route exists. The
run's results were on the replaced machine's cache and are gone, so run 021 rebuilds both levels
from a clean checkout, this stage included.
