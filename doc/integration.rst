Jota-TPF integration notes
==========================

Jota-TPF is placed once per ray-tracing core, 128 times on the chip, next to the core's four
traversal units and across the core from L2. It is a hard macro in ASAP7, 302.7 x 364.3 um
(110,303 um2, floorplan of run 029; the routed runs up to 028 are 302.7 x 344.9 um), that uses
M1 to M7 for signals and M8 and M9 for power only. The die closes on the banks as placed.
These notes give what chip integration must provide and what it receives.

Clocks
------

* ``clk`` is the core clock at 1.0 GHz and enters at the middle of the south edge. The block is
  balanced to the core spine's agreed insertion, the same figure the traversal units and L1 are
  built to.
* Agreed insertion, from the clock port to every flop and SRAM clock pin:

  .. list-table::
     :header-rows: 1
     :widths: 25 25 50

     * - corner
       - agreed insertion
       - window
     * - SS, 0.63 V, 100 C
       - 540 ps
       - 490 to 590 ps
     * - FF
       - 290 ps
       - 240 to 340 ps

  The SS figure is the centre of the band in which the spine's registers sit under the cap of
  590 ps and the skew limit of 100 ps. The FF figure is planned from the ratio of buffer delays in
  the kit's libraries. Both are inputs from integration, and if the spine's figures differ, the
  block's tree is rebalanced to them and its port checks are rerun.
* Skew inside the block is aimed at 60 ps, against the specification's 100 ps.
* Port budgets (traversal 400 ps, L2 550 ps) are referred to the agreed insertion, not to the
  block's own mean arrival.
* ``reg_clk`` is the register port clock at 200 MHz, asynchronous to ``clk``. It is not on the
  core spine and has no agreed insertion. Its port budget is 2.0 ns on ``reg_clk``, counted from
  the block's own mean ``reg_clk`` arrival.
* In scan shift both clocks run at 100 MHz from the same pins.

Port checks
~~~~~~~~~~~

The sign-off SDC counts every port budget from the block's mean clock arrival at the top's own
flops. The agreed insertion belongs to ``clk`` alone, and the traversal units and L2 sit on the
spine, so two of our own checks hold the traversal ports (``tp*``) and the L2 link (``l2_*``) to
it instead. The register port (``reg_*`` without ``reg_clk``) and the test ports (``scan_*``,
``test_mode``, ``mbist_mode``, ``bist_*``) are reported as the SDC times them, since the test
ports run on the tester's clock in shift. Both checks read the two levels flat, with their
extracted parasitics, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - rule
     - failing case
   * - ``make clock-tree``
     - The late clock arrival at the first register behind each traversal and L2 input and at
       the last register ahead of each output lies inside the corner's window. The register
       port's registers are reported with their ``reg_clk`` arrival.
     - ``make clock-tree-port-fault``: one traversal input register's clock leaf gets 1,000 times
       its wire resistance in a copy of the top's SS extraction.
   * - ``make flat-timing``
     - Each clock first gets the mean early and late arrival at the top's flops as its ideal
       latency, which is where the SDC counts from, and the whole design is timed so in every
       mode. Then ``clk`` alone moves to the agreed insertion, and the setup and hold slack of
       the paths from and to the traversal and L2 ports must not be negative. Internal paths
       keep the block's own tree.
     - ``make flat-timing-port-fault``: the agreed insertion at FF moved 150 ps later.

The figures and windows are the make variables ``AGREED_INSERTION_SS``, ``AGREED_WINDOW_SS``,
``AGREED_INSERTION_FF`` and ``AGREED_WINDOW_FF``. The mean stands in for the SDC's reference
flop, the top flop nearest it. On run 016's sign-off extraction that flop lies within 1.5 ps of
the mean on ``clk`` and exactly at it on ``reg_clk`` (not measured again since). The two checks
give the following on run 023's sign-off extraction of both levels (run 021's layout after the
ECO stage, with run 021's bank). Arrivals are late arrivals in ps, and slacks are in ps in
``func`` (``mbist`` gives the same).

.. list-table::
   :header-rows: 1
   :widths: 12 9 20 20 15 6 6 6 6

   * - ports
     - registers
     - arrival at SS, mean
     - arrival at FF, mean
     - counted from, SS / FF
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - traversal
     - 2,369
     - 517.0 to 564.5, 550.6
     - 313.5 to 353.2, 322.8
     - agreed, 540 / 290
     - -103.1
     - +33.7
     - +75.3
     - +23.0
   * - L2
     - 647
     - 519.7 to 559.1, 539.3
     - 317.8 to 348.7, 333.8
     - agreed, 540 / 290
     - -90.7
     - +65.9
     - +157.7
     - +14.0
   * - register
     - 78
     - 97.1 to 100.6, 98.8
     - 53.3 to 56.8, 55.0
     - ``reg_clk`` mean, 91.7 / 51.2
     - +375.1
     - +49.0
     - +420.5
     - +21.9
   * - test
     - none traced
     - none
     - none
     - ``clk`` mean, 510.1 / 308.8
     - -110.3
     - +48.4
     - +28.1
     - +22.8

The reference of the register and test ports averages early and late arrival, so it lies below
the mean late arrival (91.7 against 98.8 ps on ``reg_clk`` at SS). At SS the traversal and L2
registers lie in the window (490 to 590 ps), and their ports fail setup by up to 103 ps, on the
same detoured nets as the top's own setup. At FF they lie late: 79 traversal and 121 L2
registers arrive after the window's 340 ps (up to 353.2 ps, against 290 ps agreed), so the
clock-tree check fails there, although the port paths pass setup and hold at FF. In run 016 the
traversal and L2 registers lay inside the window at both corners (SS 497.3 to 558.1 ps, FF 303.2
to 327.1 ps).

Outside the port check:

* The register port passes in ``func`` and ``mbist``. In run 016 its hold in ``shift`` missed on
  ``reg_rst_n`` by 1.5 ps at SS and 7.5 ps at FF; in run 023 the shift hold misses on
  ``l2_rst_n`` instead (-12.0 ps at FF in sign-off's timing, -11.0 ps over both levels), and the
  L2 ports' hold in ``shift`` at FF by 11.4 ps.
* On run 016 the test ports missed setup at both corners on ``scan_in[6]``, which reaches a scan
  input in ``u_bank1`` through one buffer of 506 ps at SS. The SDC has since declared setup
  from the scan inputs false in ``func`` and ``mbist``, keeping their hold check: with ``scan_en`` low they
  reach only SI pins that their flops do not select, here and in the banks, which ``make
  scan-entry`` proves on both final netlists. In ``shift`` they are timed as before.

In ``shift`` the traversal and L2 ports have more than 3.8 ns of setup slack, and hold is the same
as in ``func``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - pin
     - domain
     - use
   * - ``rst_n``
     - ``clk``
     - core reset. Keeps the L2 link, so it may be asserted at any time without L2.
   * - ``l2_rst_n``
     - ``clk``
     - L2 link and core reset. It must be asserted together with L2's own reset, and only then,
       because it forgets the bursts open at L2.
   * - ``reg_rst_n``
     - ``reg_clk``
     - register port reset, ``reg_clk`` side only.

All three are active low, asserted asynchronously and released inside the block through two-flop
synchronisers. Each must be held low for at least 4 cycles of its own clock, and ``mbist_mode`` must
hold each level for at least 4 ``clk`` cycles. With ``test_mode`` high the synchronisers are
bypassed, so the reset pins must then be driven by the tester.

L2 read master
--------------

* AXI4 read address and data channels, 5-bit ID, 40-bit address, 512-bit data, bursts of 32 beats of
  64 B (ARLEN 31, ARSIZE 6, INCR). The block issues at most one burst per ID at a time and at most 32
  bursts open.
* ``l2_rready`` is high whenever ``l2_rst_n`` is released, so L2 is never back-pressured on R.
* ARLOCK, ARCACHE, ARPROT and ARQOS are not ports of the block. They are tied at the L2 side as for
  the core's other read masters.
* The L2 pins lie on the north edge, centred, on M7, with ``l2_rst_n`` among them.

Power and bumps
---------------

* The block assumes bumps with 16 um pads, VDD and VSS each on a 50 um grid and offset from each
  other by 25 um in both directions, over the whole macro. The M9 straps of each net lie at a pitch
  of 8 um or less, so every pad covers at least two of them. Static IR drop is analysed with the
  supply entering at the points of the M9 straps under each pad.
* The static IR limit of 3% per rail is spent inside the block, 0.5% in each bank and 2.5% at the
  top. The package and bump drop above the pads is not part of it.
* Sign-off measured 185.79 mW on the workload at TT, the four banks included at 32.07 mW each
  (run 034). The specification estimates the SRAMs at full activity at 3 mW for each 256x128
  and 1 mW for each 256x32, 52 mW together. Power figures that rest on the SRAMs' typical-only
  views are estimates.
* The chip routes nothing over the block below M8, and M8 and M9 over the block carry only the
  block's own mesh.

Test pins
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - pin
     - use
   * - ``test_mode``
     - 1 in scan test: clock gates enabled, reset synchronisers bypassed. 0 otherwise.
   * - ``scan_en``
     - shift enable, timed at 100 MHz in shift mode. 0 in functional and MBIST use.
   * - ``scan_in[26:0]``, ``scan_out[26:0]``
     - chain 4b + c is bank b chain c (0 to 15), 16 to 25 are top ``clk`` chains, 26 the ``reg_clk``
       chain. Every chain holds at most 1,000 flops.
   * - ``mbist_mode``
     - level. High runs the at-speed march on all 20 SRAMs after the traffic drains.
   * - ``bist_done``, ``bist_fail``
     - end and result of the march, held until ``mbist_mode`` falls.

The failing macro number (0 to 19) and row are read from BIST_STATUS through the register port.
Macro 4b + k is line SRAM ``u_bank<b>/u_sram/g_macro[k].u_sram`` and macro 16 + k is counter SRAM
``u_counter/g_pipe[k].u_sram/u_sram``. The test pins lie on the west edge at the band, with the register
port, on M4 and M6.

Pins
----

* South edge: traversal ports 0 to 3 from west to east, each port's request, event and return
  grouped, with ``clk`` and ``rst_n`` at the middle. About 2,450 pins on M5 and M7, in the traversal
  cluster's order.
* North edge: the L2 read master and ``l2_rst_n``, about 580 pins on M7.
* West edge: register port, scan, test and BIST, 133 pins on M4 and M6.

Hand-off
--------

For the top and for the bank the make flow builds GDS, LEF, Liberty (slow and fast corners, each
written in its own session from an SDC without the clock port's driving cell), the netlist, SPEF for
each corner, and the SDC for each mode (``func``, ``mbist``, ``shift``). With them go the partition
budgets (bank ports 600 ps outside and 400 ps inside), the map from macro number to instance, and
the map from scan chain to pins. Timing through the SRAMs rests on typical-only views derated by
10%, and those figures are estimates.
