Top from synthesis with split clock leaves, the reset hold step and the long nets routed alone
==============================================================================================

Run 026 builds the top again from synthesis at commit ``aad4f92`` and on, with run 024's bank
(its stages' input hashes equal those of the commit, so the bank was not rebuilt). It is the
first detailed route of the two guide changes of run 025, and it carries three fixes for misses
of run 023.

Clock slew on the fill register
-------------------------------

Run 023's sign-off found 7 clock pins over the 60 ps limit at TT, all flops of the fill register
(108.7 ps at ``u_fill/fill_data[221]``). The tree builder's clusters are bounded to 15 sinks and
40 um, yet on run 023's routed top four leaves spanned more than 80 um:

=====================================  ======  ==============
leaf                                   sinks   span (um, HPWL)
=====================================  ======  ==============
``clknet_leaf_33_u_fill/data_clk``     15      149.2
``clknet_leaf_0_u_fill/data_clk``      15      109.8
``clknet_leaf_190_clock_band``         15      90.2
``clknet_leaf_27_u_fill/data_clk``     15      85.8
=====================================  ======  ==============

``clknet_leaf_0_u_fill/data_clk`` drives 12 flops between x = 38 and 62 um and three more at
102 and 144 um. The same leaves also set the latest top flops at SS (588.1 ps, against 515.9 ps
for the band's earliest), and with them the skew of 114.2 ps over both levels.

Change (commit ``aad4f92``): after the tree is built, ``clock_trunk_split_leaves`` in
``flow/tpf/clock_trunk.tcl`` cuts every leaf whose sinks span more than 80 um at the widest gap
along its longer side (or at its middle), until each part spans at most 60 um. The largest part
keeps the leaf's buffer, moved to its centre, and each other part gets a copy of that buffer,
driven from the same net, so that no sink gains a stage. The branches are balanced afterwards.
On run 023's tree it split the four leaves above with five buffers. In run 026's tree stage:

.. code-block:: text

   clock trunk: leaf clknet_leaf_32_u_fill\/data_clk split into 9 sinks 38 um, 6 sinks 11 um
   clock trunk: leaf clknet_leaf_27_u_fill\/data_clk split into 7 sinks 28 um, 6 sinks 24 um, 2 sinks 3 um
   clock trunk: leaf clknet_leaf_1_u_fill\/data_clk split into 9 sinks 46 um, 6 sinks 22 um
   clock trunk: 3 leaves over 80 um split, 4 buffers added
   clock trunk: 323 delay buffers, mean register arrival 536.2 ps at the slow corner

Not yet measured: clock slew and skew on the routed and extracted tree (sign-off and
``make clock-tree``).

Shift hold on the resets
------------------------

Sign-off found shift hold of -12.0 ps at FF on ``l2_rst_n`` into its synchroniser, while the
ECO stage's shift round, on the same path, read +33.2 ps before its route. Sign-off times one
corner a session, and picks the port budgets' reference register (the top flop nearest the mean
arrival) for that corner; the ECO session loads both corners and picks one register for both. The
two references put this path 45 ps apart.

Change (commit ``5bd8501``): in the ECO stage's shift round, after hold repair, each reset port
(``ECO_PORT_HOLD_PORTS``: ``rst_n``, ``l2_rst_n``, ``reg_rst_n``) gets BUFx2 cells at the port
until its worst hold path reads ``ECO_PORT_HOLD_EXTRA`` (45 ps) over the hold margin. In func and
mbist the resets reach only their synchronisers' first stages, bounded at 1 ns, so the delay costs
nothing there. On run 023's shift round (its input database and extraction, 4 threads):

.. code-block:: text

   ECO port hold rst_n to u_core_reset_sync/u_sync/meta$_DFF_P_/D 113.8 ps with 0 buffers
   ECO port hold l2_rst_n to u_l2_reset_sync/u_sync/meta$_DFF_P_/D 66.8 ps with 3 buffers
   ECO port hold reg_rst_n to u_reg_reset_sync/u_sync/meta$_DFF_P_/D 73.7 ps with 6 buffers
   ECO round shift repaired fast setup wns 886.6 ps tns 0.0 ps hold wns 20.0 ps slew 235 cap 0

A first version inserted the buffers at the worst endpoint, and on ``reg_rst_n`` that was the
data pin of ``u_regport/u_reg/answered``, a functional register, so it was moved to the port.
Not yet measured at sign-off.

The band's long nets routed alone
---------------------------------

Run 025 gave every band net over 80 um of span (4,895 nets on run 026's tree) the guides of a
global route of its own. Run 026's first detailed route on them did not converge:

=====================================  ====================  ===================  ====================
pass                                   run 021               run 026, all 4,895   run 026, 527
                                       (no long nets alone)  long nets alone      detoured long nets
=====================================  ====================  ===================  ====================
0                                      30,415                67,205               47,179
1                                      7,237                 56,349 at 60%,       23,764
                                                             stopped
2                                      5,557                                      22,777
3                                      565                                        18,766 at 60%,
                                                                                  stopped
=====================================  ====================  ===================  ====================

The guides of nets routed apart from the rest overlap beyond the band's tracks, and the detailed
router has to clear every such overlap. A first change (commit ``0289ccf``) gave their own
route's guides only to the long nets whose guides are detoured (over 1.5 times their span plus
20 um). On run 026's global route that is 527 nets, and the detour count is the same as with all
of them:

.. code-block:: text

   strip guides: 2408 strip nets take the guides of their own route
   strip guides: 22 detoured two-pin strip nets take a straight guide
   strip guides: 527 detoured band nets over 80 um take the guides of their own route
   detours: 234 detoured, 2 of them among 2408 strip nets

The two strip nets left are multi-pin (the scan enable tree and ``net754``), which the straight
guides do not cover. CUGR's overflow before the guides were replaced was 495 (run 021: 367).

That route still fell further behind run 021's at every pass, at about 25 minutes a pass, and
would not have ended inside its 12 passes or the session. It was stopped, and the long nets
went back to the global route's own guides (commit ``2c072d3``, ``TPF_LONG_ALONE_UM`` unset),
so that the top reaches a routed database with the straight strip guides, the split leaves and
the reset hold step. On that commit's global route 756 nets are detoured again, 2 of them strip
nets (the same two), the worst ``net39564`` with 437 um of guides for 148 um of span. The
detours of the band's long nets stay open. The next attempt is to route
them alone first and then route the short nets round them, rather than laying both sets of
guides over the same gcells.

Critical nets first
-------------------

CUGR orders its nets by half-perimeter, short ones first, unless ``-critical_nets_percentage``
names a share of the nets of least slack, which it then routes ahead of the rest. On run 026's
tree (placement estimates, the flow's layer settings and strip guides, 1 thread, in a folder of
its own), against the flow's own global route:

==========================  =================  =================  =================
figure                      flow (0%)          10%                30%
==========================  =================  =================  =================
CUGR overflow               495                409                386
nets detoured               756                729                773
worst net                   net39564, 437 um   net39516, 499 um   net39516, 510 um
                            for 148 um         for 148 um         for 148 um
==========================  =================  =================  =================

The overflow falls by a fifth, but the fill bus nets from both south banks' pins to one buffer
stay detoured by more than three times their span, so the ordering does not reach the cause and
the flow keeps the stock order.

What was not run
----------------

The third route's detailed route left 30,814 violations after its first pass, as run 021's
30,415, so the extra violations of the first two came from the long nets' own guides and not
from run 026's placement. It ended with the session in its second pass, and a second start of
the same route (the same 30,814 after pass 0) was stopped in its second pass so that run 027,
the top with the return stage register, could take the machine. So no routed timing, no ECO
stage, no sign-off and none of the own checks come from this run. The tree stage's figures are
placement estimates: setup -26.9 ps at SS and hold +19.4 ps at FF (run 021: -26.3 and +19.7 ps).
