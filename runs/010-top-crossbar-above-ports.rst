Top, crossbar above its ports, first tree and route
===================================================

The floorplan of run 009 with three changes: each return register's
multiplexer cone (up to three gates deep, 15,016 moves over 2,136 registers)
is moved after global placement to the bottom of the band straight above its
register, the strip grows from 11.88 to 16.2 um (55 rows for the return
registers), and the RTL's L2 beat data loses its clock gate. RTL at
``8bc84a8`` (44,742 cells at synthesis). The top then goes on through its
tree and routing as the first full pass, with the global route's overflow
allowed and the detailed router stopped after eight passes.

Placement
---------

==========================  ================  ================
figure                      run 009           run 010
==========================  ================  ================
setup WNS / TNS, SS func    -2.2 / -2.2 ps    -3.0 / -21.2 ps
hold WNS, FF, ideal clock   not taken         -3.3 ps
cells after placement       not taken         54,912 (21.4% SLVT)
CUGR total overflow         277,778           527,018
nets across the centre      4,142             5,066
==========================  ================  ================

Func and mbist read the same. Moving the multiplexers made the global route
worse. Their cones now fill the bottom 24 rows of the band at nearly full
density, and every bank bus runs along that edge to all four ports, so the
bottom of the band is red from end to end. The strip stays red between a
quarter and four fifths of the width even at 16.2 um, with 2,138 registers,
2,151 inverters and 3,091 buffers at 27% of its area. Which layer and which
nets fill it is the next thing to read (the router's per-layer usage was not
taken). The band and strip heights are kept for the pass through the tree and
routing, and the multiplexer move is to be revisited.

Tree
----

The tree was built with BUFx12 buffers. After it the repair met setup at
-22.4 ps (six endpoints, the event ports' ``ready`` registers, whose input
budget counts from the mean clock arrival) and 5,854 hold endpoints under the
20 ps margin, led by scan inputs at -80 ps, and inserted 7,946 hold buffers.
``make timing-tpf REPORT_STAGE=cts`` on the built tree::

    REPORT slow setup wns -18.6 ps tns -96.1 ps, hold wns 20.8 ps
    REPORT fast setup wns 80.5 ps tns 0.0 ps, hold wns 14.0 ps
    REPORT clk slow insertion 452.2 to 613.7 ps, mean 549.7, skew 161.6
    REPORT clk fast insertion 266.8 to 392.1 ps, mean 336.0, skew 125.2
    REPORT u_bank0 clock slow 299.4 ps, 250.3 ps ahead of the mean
    REPORT u_counter/g_pipe\[0\].u_sram/u_sram clock slow 506.1 ps, 43.6 ps ahead of the mean

The counter SRAMs now sit 44 to 49 ps ahead of the mean, as planned. The
tree itself is worse than the trial's: the longest branch is over the 590 ps
cap and the skew over the 100 ps cap. The leaves that serve the strip are
driven from buffers in the band over the banks, and the bank clock pins come
about 250 ps ahead of the mean. The plan's trunk up the channel, with its own
branches into the strip, is still to be built.

Routing
-------

The global route with the tree overflowed by 547,167 (CUGR, 2 minutes). The
detailed router was stopped by us in its first pass, 31 minutes in, at 30% of
the die with 156,556 violations and 22.8 GB of memory. No routed database of
the top exists yet, so no GDS, sign-off, flat timing or IR drop of the top
was run.
