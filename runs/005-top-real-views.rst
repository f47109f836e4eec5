Top, placement on the bank's own views
======================================

The first placement of the current RTL on views written from the bank's built
tree (its clock port without a driving cell), with the return registers fixed
in the strip above their pins through global placement. RTL at ``2524fb7``
(victim from registered counts, fill bank from the decoded beat ID, the
ready mask behind the reset bypass).

Views
-----

A placement of the same RTL on views written from the placed bank read a setup
slack of -3,057 ps on every bank path. The view of a placed bank carried its
unbuffered clock net as a clock tree path of 4 to 5 ns (``max_clock_tree_path``
5,169 ps). Views are now written from the built tree or later (158 to 225 ps at
SS), and the model writer no longer sees the clock port's driving cell.

Timing
------

The flow's own repair reported -697 ps before and -515 ps after at
``u_residency/victim_slot[0]``, while the sign-off modes read far less::

    REPORT mode func on place.odb
    REPORT slow setup wns -51.1 ps tns -780.9 ps, hold wns 21.5 ps
    REPORT fast setup wns 100.3 ps tns 0.0 ps, hold wns -2.0 ps

The implementation mode of the SDC left ``test_mode`` free, so the reset pins
reached every register through the synchronisers' test bypass within one
1 ns cycle, a path that only shift, at 10 ns, has. The repair chased it and
left the real paths alone. The SDC now holds ``test_mode`` low in that mode
too. In func the worst paths were the request lookups into the statistics
and victim registers (-51 ps) and ``l2_arready`` into the AR registers
(-12 ps).

Congestion
----------

==============================  =============
CUGR global route               run 005
==============================  =============
total wire overflow             366,267
nets across the centre line     3,936
bottleneck                      M4, strip middle
==============================  =============

The picture showed the whole strip red. About 6,300 of the crossbar's gates
had followed the fixed return registers into the strip, so each bank's return
bus ran along the 12 um strip to all four ports. A region over the band for
those gates stopped global placement (``GPL-0301``, utilisation 126%): it
treats every region as a fence and leaves the other cells outside it. The
gates are instead lifted into the band at the same x after global placement
(run 007).

Not checked
-----------

No tree, routing or sign-off. The cell count was 53,572 after placement,
with SLVT on 23.4% of cells.
