Bank with its clock pin's neighbouring tracks kept free (not adopted)
=====================================================================

Run 021 routed the bank from a clean checkout at commit 1d29f76. Its detailed router left two
Metal Spacing markers on M3 from the seventh pass to the 64th, where the route stage stops:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:clk net:ret_data[119]
        bbox = (72.6660, 99.4820) - (72.6840, 99.5540) on Layer M3
   violation type: Metal Spacing
        srcs: net:clk net:fill_data[134]
        bbox = (72.7020, 99.4510) - (72.7200, 99.5540) on Layer M3

Diagnosis: the clock tree gives the port net ``clk`` (76 um from the pin at x = 72.693 um to
``delaybuf_0_clk`` and ``clkbuf_0_clk``) the non-default rule ``CTS_NDR_0`` of double spacing,
and the pin placement had put ``ret_data[119]`` and ``fill_data[134]`` on the M3 tracks next to
it. The markers are against the rule's spacing, not the technology's: sign-off's routing check
holds such nets to the LEF's spacing ("nets with a non-default rule were held to the LEF's
spacing, not to that rule's") and passed, and its drc passed. The 57 passes spent on them took
about 35 minutes of the bank's route on 4 threads.

Attempt: ``keep_tracks_clear clk M3 2`` after the clock pins in the bank's pin script, which
keeps two free M3 tracks on each side of ``clk`` from every other pin. In a build folder of its own,
from synthesis on, with the run 021 settings (4 threads):

============================  =================  ========================
figure                        run 021 (1d29f76)  run 022 (tracks kept)
============================  =================  ========================
router violations             2 after 64 passes  0 after 7 passes
setup / hold slack, sign-off  +7.0 / +3.6 ps     +7.3 / +3.1 ps
cell area                     2,459.6 um2        2,445.4 um2
sign-off                      SIGNOFF PASS       SIGNOFF FAIL: electrical
============================  =================  ========================

Sign-off's electrical check failed in every mode and corner:

.. code-block:: text

   fail slew/func/SS: 47 pins over; worst u_sram/g_macro[3].wdata_reg[102]$_DFFE_PP_/SE 0.3863 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]

The pin shift moved the placement, and two weaknesses of the bank's flow came out: the scan
enable's branch to the write-data registers of SRAM 3 is not held to the slew limit by the
flow's repair, and chain 3's output can end with no buffer at its port. Neither is a property
of the clock pin. Until both are mended at their cause, the change is not adopted (it was reverted
before commit), and the bank stays as run 021 built it, with the two markers of
the clock's non-default spacing.
