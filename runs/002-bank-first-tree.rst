Bank, first clock trees
=======================

The first three runs of the clock tree stage on the placed bank of run 001
(``make tpf_bank-cts``). The tree is TritonCTS with its defaults, the wires
estimated as M5, and timing repair after the tree with the port budgets read
again from the built tree. Figures are at the slow corner unless marked, from
placement parasitics, and are estimates.

Gated clocks and port budgets
-----------------------------

The bank has 73 clock gates: one for each of the 64 queue entries, one for the
grant registers and a write and a staging gate for each SRAM. The first tree
kept the SRAMs on a macro tree of their own and left, after repair::

    [INFO RSZ-0094] Found 1835 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 5449 endpoints with hold violations.
    worst slack max -89.97

Measured one corner at a time, the registers' insertion was 255 to 355 ps at
SS (mean 288 ps) and 148 to 224 ps at FF. The tools' own latency report mixes
the corners and gave 140 to 377 ps, which first looked like 237 ps of skew.

The failing setup paths are of two kinds:

- Enables of clock gates driven from ports (64 queue entry gates from
  ``reqP_valid``, the SRAM write gates from ``reqP_miss`` and ``fill_valid``).
  A gate's clock pin is reached about 150 to 190 ps before the mean register
  arrival, the part of the tree below the gate, and the gate's setup at SS is
  about 70 ps, which leaves about 150 ps of the 400 ps inside budget::

        600.0  917.1 v input external delay
        ...
         8.1 1108.7 ^ u_sram/g_macro[0].u_write_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
                    20.8    4.3 1130.8 ^ u_sram/g_macro[0].u_write_gate/u_icg/CLK
                          -68.5 1032.3   library setup time
                                 -76.5   slack (VIOLATED)

- ``scan_en`` to the 3,084 SE pins (49 endpoints), timed at 1 GHz only
  because the implementation mode leaves it free for hold repair.

The hold repair put 10,085 buffers into the first tree's result, almost all in
front of scan inputs (2,628), queue entry data inputs fed from ports (2,266)
and SRAM inputs.

Fixes
-----

- The SRAMs are taken off the clock before the tree is built and put back on
  the ungated register tree after it, at the buffer nearest each SRAM that is
  ahead of the mean register arrival (``pre_cts.tcl``, ``clock.tcl``).
- ``scan_en`` keeps the whole cycle in the implementation mode. Its budget in
  the shift mode is unchanged.
- The hold margin went from 20 to 10 ps.

With the SRAMs 21 ps ahead of the mean, the hold repair stopped on the SRAM
data inputs::

    5070 | ... | -31.688 | -10144.170 | u_sram/g_macro[3].u_sram/wd_in[124]
    [ERROR RSZ-0060] Max buffer count reached.

Moving the tap to 50 to 80 ps ahead did not help: all four SRAMs landed on the
top net of the register tree, and the estimate gave the long wire to each
SRAM pin 101 ps at FF, so the SRAMs were clocked late and hold at their data
inputs read -82 ps. Each SRAM now gets a BUFx24 of its own beside its clock
pin, fed from an ungated tree buffer 60 to 100 ps ahead of the mean, and the
hold repair may use buffers up to 40% of the instances.

=============================  ===============  ===============  ===============
figure                         first tree       SRAMs re-hung    own SRAM buffer
=============================  ===============  ===============  ===============
setup WNS after repair, SS     -76.5 ps         stopped          -68.9 ps
setup TNS after repair, SS     -2,400 ps        (RSZ-0060)       -2,127 ps
hold WNS, SS / FF              not taken        stopped          +15.6 / +8.9 ps
hold buffers                   10,085           2,694 (cap)      1,556
insertion at SS                255 to 355 ps    not taken        288 to 352 ps
insertion at FF                148 to 224 ps    not taken        167 to 213 ps
SRAM clock ahead of mean, SS   own macro tree   21 ps (target)   29 to 38 ps
utilisation                    not taken        not taken        62%
=============================  ===============  ===============  ===============

The 64 endpoints still failing setup are the clock gate enables fed from
ports, at about -70 ps each.

Open
----

The clock gate enables fed from ports cannot meet the bank's port budget with
any tree, since the gate's clock pin leads the registers by the depth of its
own subtree. The bank RTL needs the gate enables from registers (or the entry
enables as data enables). Scan chains are stitched before the tree exists, so
successive flops under different gates differ by up to the gated skew, and the
shift paths need hold buffers; an order that follows the gates is not tried yet.
