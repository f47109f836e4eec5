Top global route with straight guides for the detoured strip nets, and the band's long nets routed alone
========================================================================================================

Run 021's global route left 23 of the 2,412 strip nets on detours, although they take the guides
of a global route of their own (``strip_guides.tcl``): CUGR's first pass of that route overflowed
731 of them, and its rip-up sent some round the die's edge, while M7 over the south banks was at
most 74% used in any 20 um of width (the strip nets' M7 guides of run 021 against the tracks that
the straps leave). Among them are the worst setup paths of the routed top, ``tp_ret_data[1558]``
(-866 ps at SS at sign-off, ``net29547``: 536 um of guides for 174 um of span),
``tp_ret_data[1031]`` (-657 ps, ``net29156``) and ``tp_ret_data[229]`` (-442 ps, ``net37703``:
613 um for 169 um, out along the band to the die's east edge, down it on M7 and back along the
strip).

Change (commit ``c432a22``): ``flow/tpf/strip_straight.tcl``, sourced by ``strip_guides.tcl``
after the strip nets' own route, gives each detoured two-pin strip net a Z-shaped guide: M4 along
its band pin's gcell row to one M7 column, M7 down over the bank, M4 along its strip pin's row,
with via stacks over every gcell its pins' shapes touch. The column is the one between the pins
(widened to 10 um when they are closer) whose use by the other strip nets' M7 guides is least
against the M7 tracks that keep the layer's spacing from the straps. A net counts as detoured
when its guides are longer than 1.5 times its pins' span plus 20 um, each guide box counted by
its longer side less one gcell; ``make detours-tpf`` (``scripts/detours.tcl``) counts them on a
global-routed database and fails on one without guides (seen on run 021's tree database: "no
guides to take the gcell from").

What was run:

- On run 021's global-routed database, the 23 nets took straight guides and none was left
  detoured. A detailed route of the 21 whose guides changed, alone on that database (every other
  net's guides taken off, 4 threads, 5 passes at most), ended with 0 violations after two passes,
  3,082 um of wire (2,292 um on M7).
- Run 021's tree through the flow's own global route (``do-5_1_grt``, 2 threads, in a build
  folder of its own with run 021's stages and bank), at commit ``4300cba``:

=============================================  ===================  ===================
figure                                         run 021              run 025
=============================================  ===================  ===================
CUGR overflow                                  367                  367
hold buffers on the global route               4                    4
nets detoured (``make detours-tpf``)           750 of 71,206        727 of 71,206
strip nets detoured                            23 of 2,412          0 of 2,412
worst net                                      net37703, 613 um     net39306, 502 um
                                               for 169 um (strip)   for 148 um (fill bus)
=============================================  ===================  ===================

Run 025 stopped at the global route: its detailed route (about two hours and 40 GB) could not run
beside run 023's. The 727 nets left are the band's, the worst the fill bus from both south banks'
pins to one buffer (``net39306``) and the crossbar's bank-return nets along the band's south edge
(``u_reqpath/u_xbar/net35895``, 417 um for 146 um).

The band's long nets, routed alone
----------------------------------

The band's detours come from routing its long nets among the short ones. Of the 4,794 nets over
80 um of span on run 025's global route (strip nets aside), 495 were detoured; the same nets
routed alone by CUGR on that database (every other net deleted, the flow's layer settings) left
8. So the band has room for its long nets, and it is the short nets, most of its use, that push
them round: better that the short nets give way a little than that the fill bus runs three
times its length.

Change (``TPF_LONG_ALONE_UM = 80`` in the top's configuration): after the strip nets,
``strip_guides.tcl`` routes the band's nets over 80 um of span alone in a session of their own
(``strip_route.tcl``, as the strip nets) and gives them its guides; the detailed router works out
their crossings with the short nets, as it does for the strip nets. The ECO stage's route takes
the same step. On run 025's global-routed database (``strip_guides.tcl`` sourced again, 2
threads, then ``make detours-tpf``):

==================================  ========================  ==========================
figure                              run 025                   with the long nets alone
==================================  ========================  ==========================
nets detoured                       727 of 71,206             240 of 71,206
strip nets detoured                 0                         0
worst net                           net39306 (fill bus),      u_reqpath/u_xbar/net31585,
                                    502 um for 148 um         200 um for 67 um, 46 pins
==================================  ========================  ==========================

Not yet run: a detailed route on these guides. Guides of separate routes can share gcells beyond
their capacity, which the detailed router must clear, so its passes and time are the next full
run's first figures to read.
