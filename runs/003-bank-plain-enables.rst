Bank, data enables in place of port-fed clock gates
===================================================

After the first trees (run 002) the bank still failed setup at 64 clock gate
enables fed from ports. The enable of a gate must settle before the gate's
clock pin, which the tree reaches 150 to 190 ps ahead of the mean register
arrival, and the gate adds about 70 ps of setup at SS. Of the 400 ps that the
port budget leaves inside the bank only about 150 ps remained, so no tree could
close these paths. The fix is in the RTL.

Change
------

Every register whose load enable came from a bank input now holds its value
through a data enable (a hold mux in front of a plain flop) on the ungated
clock:

=============================  ==========================  ==============
registers                      enable                      gates removed
=============================  ==========================  ==============
queue entries, 4 x 16 x 29     ``reqP_valid``, write ptr   64
grant registers (address_*)    ``grant_valid``             1
SRAM write data, 4 x 128       ``we`` (``fill_valid``)     4
=============================  ==========================  ==============

Two details keep the new enables short:

- A queue entry is written whenever its port presents a request, also when the
  grant takes the request straight past an empty queue. The write pointer does
  not advance then and the entry it overwrites is free. The entry enable thus
  depends on ``reqP_valid`` and the registered write pointer only, and not on
  ``grant_valid`` or ``grant_port``.
- The write data register loads on ``we`` alone. The old gate enable
  ``ce && we`` brought the read-side ``ce`` logic (through ``reqP_miss``)
  onto the select of 128 muxes. A load without ``ce`` does nothing, because the
  SRAM pin writes only with ``ce_reg``.

The four staging gates stay, since their enable is the ``read_done`` register
and has the whole cycle. Ports, latencies and the BIST collar (one 2:1 mux at
each SRAM input after the functional register, read data without a mux) are
unchanged.

Runs
----

The flow files are unchanged. We ran it with ``BUILD`` set to a separate
folder::

    make tpf_bank-place
    make timing-tpf_bank
    make tpf_bank-cts
    make timing-tpf_bank REPORT_STAGE=cts
    make check-floorplan-tpf_bank

Synthesis gave 14,662 cells against 9,395, still well under the plan's
22,000. ASAP7 has no flop with an enable, and the flop has an inverted output,
so the hold mux maps to two cells per bit (AO21 and NOR2) instead of one::

    14662 7.42E+03 tpf_bank
     2517  318.063 tpf_bank_queue$tpf_bank.g_port[0].u_queue   (and ports 1 to 3 alike)
     3969 6.07E+03 tpf_bank_sram$tpf_bank.u_sram

The flop count is unchanged (3,084 scan flops, four chains of 771). The core
grew from 138.8 x 94.2 um to 143.2 x 97.2 um, which is still inside the plan's
150 x 102 um, and the floorplan check passes.

The worst placed path is the same as before, ``grant_port[0]`` through the pop
logic to ``g_port[3].u_queue/count[4]``, at +11.1 ps. After the tree, repair
started from 58 failing endpoints at -32.8 ps (queue counts and SRAM address
registers) and closed them by resizing 27 cells. The worst path after the tree
now runs from a staging register to ``ret_data``::

    REPORT slow setup wns 0.5 ps tns 0.0 ps, hold wns 24.3 ps
    REPORT fast setup wns 166.7 ps tns 0.0 ps, hold wns 7.4 ps
    REPORT clk slow insertion 277.6 to 309.7 ps, mean 292.3, skew 32.1

Func and mbist again gave the same figures. The before column is taken from
runs 001 and 002 and was not rerun.

=============================  ===============  ===============
figure                         before           data enables
=============================  ===============  ===============
cells after synthesis          9,395            14,662
clock gates                    73               4
core                           138.8 x 94.2 um  143.2 x 97.2 um
placed setup WNS / TNS, SS     +10.5 / 0 ps     +11.1 / 0 ps
placed hold WNS, FF (ideal)    -14.7 ps         -11.2 ps
global route usage, placed     16.7%            17.5%
tree setup WNS, SS             -68.9 ps         +0.5 ps
tree setup TNS, SS             -2,127 ps        0
tree hold WNS, SS / FF         +15.6 / +8.9 ps  +24.3 / +7.4 ps
hold buffers                   1,556            1,143
insertion at SS                288 to 352 ps    278 to 310 ps
insertion at FF                167 to 213 ps    154 to 177 ps
SRAM clock ahead of mean, SS   29 to 38 ps      33 to 40 ps
utilisation after the tree     62%              57%
=============================  ===============  ===============

Function
--------

The bank passes ``verilator --lint-only -Wall`` without a warning in its own
files. The full testbench ends with BENCH PASS on workload, victim, crossings,
errors, bursts_reset, hot, mbist, bist, registers and resets (seed 1), and on
random with seeds 1 to 3, with the bank's assertions compiled in (among them
the queue's new check that a push always comes with a write).

Open
----

- The setup margin after the tree is only +0.5 ps, on the path from a staging
  register (an x1 flop) to ``ret_data``. The staging registers sit below their
  own gate and are clocked at 322 ps at SS, 30 ps after the mean, and the
  output budget pays for that delay.
- FF hold is +7.4 ps, short of the 10 ps repair margin.
- Routing and the sign-off checks were not run on this version.
