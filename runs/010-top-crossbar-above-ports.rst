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
budget counts from the mean clock arrival) and found 5,854 hold endpoints
under the 20 ps margin, led by scan inputs in the band at -80 ps. The
counter SRAMs' drivers lead the mean by 91 to 94 ps.
