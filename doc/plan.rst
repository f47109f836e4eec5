Jota-TPF plan
=============

Jota-TPF is the treelet node prefetcher of one ray-tracing core. It counts the rays that queue on
each treelet (a 2 KB BVH subtree of 32 lines of 64 B), fetches a popular treelet from L2 into one
of 32 slots, and serves node reads to four traversal units from four node-buffer banks. The chip
carries 128 of them, one per core. We build it in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two
levels: the top ``tpf`` and the hardened bank ``tpf_bank``, placed four times as ``u_bank0`` to
``u_bank3``. The ports, registers and every rule seen at them are specified in "Jota-TPF
interface".

Function
--------

A traversal unit sends a QUEUE event for each ray that queues on a treelet. The counter table keeps
a saturating count per treelet, and when a count reaches the programmable threshold for a treelet
that is not present, the fetch unit allocates a slot and reads the 32 lines from L2 in one burst.
Lines interleave over the four banks by ``line[1:0]``, so each bank holds 8 lines of every slot.
Node requests look the treelet up in the residency table and read the line from its bank. Rays
working in a slot hold references on it (an acquiring request takes one, a RELEASE event drops one),
and only a slot with no references and no read in flight is evicted. Each bank returns one line a
cycle, so the block delivers 256 B a cycle when the ports' requests spread over the banks.

Units
-----

Top (``tpf``):

* Port inputs. The request and event input registers sit in the band next to the lookup. The
  return output registers sit in the south strip.
* Residency table. 32 slots in flops, each behind a clock gate, holding state (free, filling,
  failed, resident), treelet ID (22 bits), reference count (12 bits), reads in flight and fill
  count (5 bits). The in-flight count is sized from ``QUEUE_DEPTH`` (16 queues of that depth plus
  the pipeline, 9 bits at depth 16) so that it never wraps.
* Lookup. A 32-way compare of a treelet ID against the table, for each request and each event,
  eight a cycle.
* Request switch and bank scheduler. A request goes to bank ``line[1:0]`` with its slot,
  ``line[4:2]``, tag and miss bit. The top keeps the occupancy of all 16 per-port bank queues, and
  a 4x4 round-robin matcher pairs each bank with at most one port a cycle, from request valid,
  ``line[1:0]`` and occupancy, in parallel with the lookup. No bank gets a read grant in its fill
  cycle.
* Return crossbar. One 4:1 mux per port in the band, selected by a delayed copy of the grant, into a
  return stage register in the band (valid, hit, tag and data of each port), which drives the
  port's return register in the strip in the next cycle. Since no two banks return to one port in a
  cycle, it needs no arbitration or buffer. The stage loads every cycle without an enable, and only
  its four valid bits are reset. A hit read leaves its slot's in-flight count in the cycle that its
  return is at the pin, two edges after its bank's return, so a slot with a read in the stage or
  the return register is not yet a victim.
* Counter table. 1,024 direct-mapped entries (valid, tag ``treelet[21:10]``, 16-bit count) in four
  256x32 SRAMs, one per ``treelet[1:0]``. Each SRAM has its own read-modify-write pipeline with
  forwarding, so back-to-back updates of one entry see each other. Each pipeline holds one pending
  slot request and a hold register for a crossing that finds the pending request still waiting, so
  up to eight slot requests can wait. CONTROL.ENABLE acts at the threshold compare only.
* Event input. At most one event a cycle over the four ports, round-robin, with ``evt_ready`` paced
  per counter SRAM and by the slot requests already waiting. A counter SRAM takes at most 2 QUEUE
  events in 5 cycles and a port at most one event every 2 cycles. The pacing keeps every event at a
  fixed latency to its compare, which the fetch latency bound needs.
* Fetch and eviction. One slot grant a cycle, round-robin over the four counter pipelines, while
  the second entry of the AR stage is empty. The evictable vector is registered from the table's
  next state.
* Fill path. The fill register takes each R beat and writes it to bank ``line[1:0]`` on a 512-bit
  bus shared by all banks, with one write strobe per bank.
* L2 link. A two-entry AR stage, so that a grant never waits on ARREADY in its own cycle, an
  open-burst flag per ID and a stale flag per ID for bursts that outlive a core reset. It has its
  own reset.
* Mode control (reset sweep, MBIST drain and exit), the BIST controller, the register port and the
  statistics.

Bank (``tpf_bank``):

* Four per-port request queues of depth ``QUEUE_DEPTH``, each entry ``{miss, slot, line[4:2],
  tag}``. The depth moves the bank's size most.
* Read control. The grant selects the head of one queue, or the incoming entry when that queue is
  empty, into the SRAM address register. The bank never arbitrates.
* Four ``fakeram_256x128`` behind the wrapper ``tpf_bank_sram``, read in parallel at row ``{slot,
  line[4:2]}``, each holding 128 bits of the line.
* Read staging. The SRAM output is registered with port, slot, tag and hit, and driven to the top.
* BIST collar. Registers for the 16 BIST signals, one 2:1 mux at each SRAM input after the
  functional register, and the compare on the staging registers.

Sizes
-----

The specification estimates 22,000 cells per bank and 18,000 at the top. The first synthesis in
the flow (ASAP7, ``make tpf_bank-synth``) gave the bank 9,395 cells at ``QUEUE_DEPTH`` 16, with
1,455 in each queue, 2,835 in the SRAM wrapper and 3,084 flops. The planned bank size of 22,000
was far above what the function needs. We neither pad the bank nor cut function to meet the
estimate, and the figures below replace the planned ones.

Generic synthesis of the bank (yosys and abc without the kit) gave 3,532, 4,567 and 6,685 cells at
``QUEUE_DEPTH`` 4, 8 and 16, so 16, the largest accepted depth, comes nearest
the estimate. It is the chosen depth and the default in ``tpf_pkg``.

The bank's queue entries were first behind clock gates, and the gate enables fed from the bank's
request ports missed setup after the clock tree (run record "Bank, first clock trees"). The
entries, the grant registers and the SRAM write data now load through plain data enables. ASAP7
has no flop with an enable, so each hold mux maps to two cells a bit (AO21 and NOR2), and the bank
grew to 14,662 cells (2,517 in each queue, 3,969 in the SRAM wrapper) with its 3,084 flops
unchanged (run 003). This is still well under the estimate, and it is the bank's current size.

With the banks as black boxes, the flow's synthesis of the top (``make tpf-synth``, after the grant
was moved a cycle ahead in the residency table) gave 47,842 cells, against the specification's
18,000 and our planned 30,000 to 40,000. The sign-off ceiling ``cells = 36,000`` allows 54,000
cells in the synthesised netlist, so the count lies within it, and the planned top size is
corrected to about 48,000. The return stage adds 2,136 flops that need no enable or reset cells,
which brings the planned top to about 50,000. Per unit:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - unit
     - cells
   * - residency table, with lookups and victim choice
     - 23,799
   * - return crossbar
     - 9,688
   * - rest of the request path (request registers, matcher, occupancy, dispatch)
     - 2,172
   * - counter table (four pipelines and SRAM collars)
     - 5,089
   * - register port
     - 2,214
   * - L2 link
     - 1,928
   * - fill path
     - 1,487
   * - BIST controller
     - 610
   * - event input, fetch, mode control, reset synchronisers, clock gates and the four bank instances
     - 855

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - planned
     - measured at first synthesis
   * - bank cells
     - 22,000
     - 9,395 with gated queue entries, 14,662 with data enables
   * - top cells (without banks)
     - 30,000 to 40,000
     - 47,842
   * - ``QUEUE_DEPTH``
     - 8 (accepted 4 to 16)
     - 16
   * - bank flops
     - about 3,000 at depth 8
     - 3,084 at depth 16
   * - top flops
     - about 9,000, with the return stage's 2,136
     - not yet taken
   * - bank outline
     - 150 x 102 um
     - 138.8 x 94.2 um, 143.2 x 97.2 um with data enables

Pipelines
---------

The handshake is cycle 0 and is sampled by edge 1. A latency counts cycles from the handshake cycle
to the first cycle in which the result is at the pin.

.. list-table:: Node read
   :header-rows: 1
   :widths: 10 14 76

   * - edge
     - where
     - what
   * - 1
     - band
     - request register
   * - (cycle 1)
     - band
     - lookup and matcher in parallel
   * - 2
     - band
     - dispatch and grant registers, which drive the bank ports
   * - 3
     - bank
     - queue write, and the grant loads the queue head or the incoming entry into the SRAM address
       register (the collar register)
   * - 4
     - bank
     - SRAM read
   * - 5
     - bank
     - read staging register (``ret_*``), then the crossbar mux in the band in cycle 5
   * - 6
     - band
     - return stage register, which the mux loads; in cycle 6 its outputs cross to the strip
   * - 7
     - strip
     - return register, ``tp<p>_ret_valid`` high in cycle 7

The node latency is 7 without contention, against the limit of 8. The traversal unit captures the
return at edge 8. A miss follows the same pipeline in its own grant slot without reading the SRAM.

The return stage register was added after RTL freeze. Without it, one cycle carried a bank's
staging register through the bank's output path, the band's wires to the mux, the mux and the
wires across the south bank row to the strip. Routed, that path missed setup at SS by 591 ps (run
023), on wires that the global router sends round the band's congestion. Six physical attempts,
each recorded in runs/, did not close it: long-net buffering at placement (run 017), the strip nets
kept out of it (run 019), the ECO stage on extracted parasitics (runs 018, 020 and 023), straight
guides for the strip nets (run 025), and the band's long nets routed alone (runs 025 and 026). The
stage splits that path in two, each with a full cycle, at one cycle of node latency.

.. list-table:: Threshold-crossing event
   :header-rows: 1
   :widths: 10 90

   * - edge
     - what
   * - 1
     - event register
   * - (cycle 1)
     - lookup and dispatch to counter pipeline ``treelet[1:0]``
   * - 2
     - counter SRAM address register
   * - 3
     - counter SRAM read, then in cycle 3 forwarding, increment and threshold compare
   * - 4
     - pending slot request register, then in cycle 4 the round-robin grant with the victim from the
       registered evictable vector
   * - 5
     - AR register, ``l2_arvalid`` high in cycle 5

The fetch latency is 5 when nothing contends, against the limit of 8 with a slot free. Contention
adds one cycle for each grant made before this one. Once a request is pending, round-robin over four
pipelines lets at most three grants pass it, so it is granted by cycle 7 and ``l2_arvalid`` is high
by cycle 8. This holds only if the event reaches its compare without waiting at its SRAM and finds its
pipeline's pending register free, which is what the ``evt_ready`` pacing guarantees. The count's
write-back follows the read, and forwarding covers the cycles until it lands.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - instances
     - macro
     - size (um)
     - where
   * - 16, 4 per bank
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - one row along each bank's outer edge, in mirrored pairs with their pins facing a shared
       collar channel
   * - 4
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - in the band, two west and two east of the crossbar

Both are single-port, with all signal pins on one long side on M4 and their supply on M4 rails. They
block M1 to M4. Their only timing views are typical, so we derate them by 10% and mark every figure
that rests on them as an estimate. Their 50 ps hold at every corner would need delay on each input.
We clock the SRAMs 30 to 50 ps ahead of their registers, within the skew cap, to avoid most hold
buffers. The kit's model drives read data to X when ``ce_in`` is low, so read data is used only in
the cycle after the read. The line SRAMs are ``u_bank<b>/u_sram/g_macro[k].u_sram``, where k is
the 128-bit lane, and the counter SRAMs are ``u_counter/g_pipe[k].u_sram/u_sram``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - func, mbist
     - shift
   * - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns

* Modes. In ``func`` the clocks run and ``test_mode``, ``scan_en`` and ``mbist_mode`` are 0. In
  ``mbist`` the func clocks run with ``mbist_mode`` held at 1. In ``shift`` ``test_mode`` is held
  at 1 and ``scan_en`` is left free with an input budget, so both shift and capture are timed at
  10 ns.
* The register port crosses to ``clk`` by a four-phase handshake with two-flop synchronisers on
  request and acknowledge. Address and data are held stable while they are sampled.
* Resets. ``rst_n`` (core), ``l2_rst_n`` (L2 link and core) and ``reg_rst_n`` (register side) each
  enter a two-flop synchroniser ``tpf_reset_sync`` in their own domain, with a ``test_mode``
  bypass. The pin clears both stages at once, so a reset acts at the first edge that sees the pin
  low, and the release passes both stages. These six stages (DFFASRHQN) are the only flops with an
  asynchronous clear. No ASAP7 scan flop has one, so they stay off the scan chains, and in test
  mode the bypass passes the pin around them. Every other register uses a synchronous reset. The
  banks take their reset from a register in the top.
* A core reset alone keeps the L2 link, so ARs already granted are still issued and beats of
  bursts that were open are accepted and dropped, their IDs closed until RLAST. Only ``l2_rst_n``, asserted with
  L2's own reset, forgets open bursts.
* After a core reset the counter table is cleared by a 256-cycle sweep. No port is ready during the
  reset or the sweep.
* MBIST entry drops every ready, stops fetching and lets dispatched reads and open bursts finish
  before the march. The drain ends when the bank queues are empty, no read lies between its grant
  and its bank's return, the valid bits of the return stage and the return registers are clear and
  no burst is open. Exit clears the residency table and runs the sweep again.
* Minimum reset length is 4 cycles of the reset's own clock. The derivation, and what each reset
  alone does at the ports, are given in "Jota-TPF interface", section Resets.

Clock tree
----------

The traversal units and L1 are built to the core spine's insertion, and the block must match them.
Under the specification's cap of 590 ps with skew within 100 ps, the spine's registers sit between
490 and 590 ps, so the agreed insertion is 540 ps at SS with a window of 50 ps either side. At FF we
plan with 290 ps, from the ratio of buffer delays between the kit's FF and SS libraries (about
0.53). Both figures are integration inputs, stated in "Jota-TPF integration notes".

* We balance every flop and SRAM clock pin to the agreed insertion, within 50 ps, and aim at 60 ps
  of skew inside the block.
* ``clk`` enters at the middle of the south edge. A trunk runs up the channel between the south
  banks to the centre of the band and branches there to the four bank clock pins (the middle of
  each bank's pin edge) and to the top's registers.
* Each bank's own insertion, from its clock pin to its registers, comes from its timing model, and
  the top drives each bank pin that much earlier.
* Rarely loaded registers sit behind ``tpf_clock_gate``: the residency slots, the fill register,
  the L2 link's beat data and the bank's read staging. The configuration registers use enable
  muxes, because the register port has no ``test_mode`` input. The bank's queue entries, grant
  registers and SRAM write data use data enables, because a gate enable fed from a bank port
  cannot meet the port budget once the gate's clock pin leads the registers by its subtree.
* Port budgets are checked by our flat-timing script against the absolute agreed arrival at the
  port registers, at both corners, not against the block's own mean arrival.

With data enables the bank's tree puts its registers at 278 to 310 ps at SS (skew 32 ps) and 154
to 177 ps at FF, with each SRAM fed from a buffer of its own 33 to 40 ps ahead of the mean, and
closes setup at +0.5 ps (run 003). The top's tree is not built yet, so the figures above remain
targets.

Test
----

* Full scan with muxed scan flops, inserted in the flow. Chains hold at most 1,000 flops and never
  mix clocks. Each bank has four chains, identical in all instances, stitched by the top to
  ``scan_in[4b+c]``. The top has ten ``clk`` chains (16 to 25), which hold about 9,000 flops with
  the return stage register's 2,136, and one ``reg_clk`` chain (26).
* One BIST controller in the band runs March C- over all 20 SRAMs in parallel at 1 GHz in
  ``mbist`` mode, in 10 x 256 operations (timed at the pins in "Jota-TPF interface", section
  MBIST). It reports done and fail on pins, and the first failing macro (0 to 19) and its row
  through BIST_STATUS.
* BIST enters each bank, and the counter group, on 16 signals: ``bist_en``, ``bist_we``,
  ``bist_re``, ``bist_addr[7:0]``, ``bist_data`` and ``bist_fail[3:0]``. The controller's outputs
  are registered in one copy per group, placed next to the group. A fail appears 4 cycles after the
  controller cycle of the read. Each group's enable register is loaded from the next cycle's mode,
  so every collar, the banks' included, hands its SRAM back in the cycle in which the functional
  registers first drive it after an exit, and the sweep that follows clears every counter row.
* Each functional SRAM input carries one 2:1 mux, selected by the collar's ``bist_en`` register, and
  the mux is the only cell between the functional register and the pin. The compare works on the
  read staging registers, so read data carries no mux.

Floorplan
---------

The bank outline is measured from the flow. The top's figures are planned, and the top-level flow
gives the die and the band height from its global route (pending). Utilisation is counted as
OpenROAD counts it, with the macros in the used area.

Bank outline:

* Cells: 9,395 at first synthesis, 1,350 um2 (0.144 um2 on average), and 14,662 with data
  enables, about 1,800 um2.
* SRAMs: 4 x 16.72 x 84.0 = 5,618 um2.
* At 54% of the synthesised area and an aspect ratio of 0.68 the flow drew a core of 138.8 x 94.2 um
  at first synthesis (6,968 um2 synthesised) and draws 143.2 x 97.2 um with data enables
  (7,420 um2), against the planned 150 x 102 um.
* The SRAMs stand upright in one row on the south edge (R0 view), flush with the east edge, in the
  order MY, R0, MY, R0 (``g_macro[0]`` to ``g_macro[3]``). Each pair faces its pins into a shared
  collar channel of 14 um, and the two pairs abut back to back, so the row is 4 x 16.72 + 2 x 14
  = 95 um wide. Each SRAM's collar holds about 138 input registers, 138 muxes, 128 staging flops and
  the compare, about 130 um2, so a pair fills only 3 um of the 84 um high channel. The rest is for
  access to the 2 x 267 M4 pins, the 1.08 um halos and buffering.
* The logic lies west of the row and in the strip between the row and the pin edge. In the die the
  east edge of ``u_bank0`` faces the vertical channel, so the SRAM rows, and not the banks' logic,
  lie next to the channels where the clock trunk runs. The top's first placement shows whether this
  costs the trunk or the bank ports anything.
* Pins: about 1,210 (four request groups of 30, grant 3, fill 521, return 541, BIST 16, scan and
  test 10, clock and reset 2), all on the north edge in the R0 view, on M3 and M5. At every other
  track the 143 um edge offers about 3,400 places.

Top die:

* Width: two banks and a plain vertical channel of 12 um between the banks of each row, planned
  as 2 x 150 + 12 = 312 um.
* Height: two banks, the band and the south strip of 12 um, planned as 2 x 102 + 100 + 12 = 316 um.
* The die closes on the banks as placed: 302.742 um wide. With the band of 149.04 um and the
  strip of 16.2 um it is 302.742 x 364.348 um (110,303 um2), just under the outline goal of
  110,384 um2. Runs 005 to 028 had a band of 129.6 um and a die of 302.742 x 344.908 um.
* ``u_bank0`` is south-west (R0), ``u_bank1`` south-east (MY), ``u_bank2`` north-west (MX) and
  ``u_bank3`` north-east (R180). Every bank's pins face the central band, the four SRAM rows lie
  along the north and south edges away from each other and from the crossbar, and the banks' logic
  lies next to the vertical channels where the clock trunk runs. The mirrored identical banks follow
  section 3.1 of "Microarchitectural Floorplanning for Thermal Management: A Technical Report", and
  the low-activity counter SRAMs between the bank rows follow its section 3.2. At this block's size
  the thermal gain is small, and the arrangement is chosen mainly for wiring and to spread the SRAM
  current over the grid.

Central band. The crossbar sets its height. At the vertical centre line every bank's return bus
(512 data, 20 tag, hit and valid, 534 wires) crosses once to the other half's ports, so at least
4 x 534 = 2,136 wires cross, and up to 512 more for the fill bus, 2,648 in all. Only M2, M4 and M6
run east-west across the band, and M2 serves the band's own cells.

* M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.5 tracks per um of height.
* At 70% of them: 2,136 wires need 84 um and 2,648 wires need 104 um.
* We drew 100 um (3,650 tracks). The crossbar uses 59% and the worst case with the fill bus 73%. The
  global routes showed more: about 3,900 nets cross the centre line at a 99.9 um band (run 007),
  since the lookups, the fill bus and the request buses cross too, and the band's middle
  overflowed. A band of 129.6 um (4,730 tracks of M4 and M6) cut the overflow by a fifth (run
  009), but the 3,881 nets across the line of run 027 still filled 82% of its tracks, and its
  global route overflowed 561. The band is now 149.04 um, the most the outline goal allows, a
  multiple of 2.16 um so that rows and M4 tracks keep their places against the banks. It gives
  5,440 tracks, of which the crossing nets fill 72%, and the overflow fell to 138 (run 029).
  CUGR still detours about 960 nets round the band, which is not a matter of its capacity.
* Cells do not set the band: 47,842 top cells (about 7,000 um2 after placement) and the four
  counter SRAMs (1,404 um2) fill about a quarter of its planned 31,200 um2.
* The band holds the input registers, lookup, residency table, scheduler, fill register, crossbar
  with its return stage register, counter table, fetch, BIST and, at its west end, the register
  port. The counter SRAMs ``u_counter/g_pipe[k].u_sram/u_sram`` of pipelines 0 and 1 stand west of
  the crossbar and those of pipelines 2 and 3 east of it.

South strip. It holds the four ports' return registers (2,136 flops, about 780 um2) and the pin
buffers, so each return leaves from a register next to its pin. Each register and the inverter that
drives its pin are fixed above the pin, in the least crowded row there, through global placement.
The strip is 16.2 um (run 010) rather than 12 um, since at 12 um its middle overflowed even with the
registers spread. About 2,440 wires cross the south bank row between the band and the strip (2,136
returns, 196 request, 100 event and 8 ready). They run on M7 over the banks, which gives 4,875
tracks over 312 um, so they take half of M7 and leave the rest for its power straps. The channel
between the south banks widens only if port logic moves into it.

Pins:

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 28

   * - edge
     - pins
     - layers
     - count
   * - south
     - traversal ports 0 to 3 from west to east, each port's request, event and return grouped in
       its quarter, ``clk`` and ``rst_n`` at the middle
     - M5, M7
     - about 2,450
   * - north
     - L2 read master, centred, and ``l2_rst_n``
     - M7
     - about 580
   * - west
     - register port, scan, ``test_mode``, ``mbist_mode`` and BIST, at the band
     - M4, M6
     - 136

Routing: banks M1 to M6, top M1 to M7. M8 and M9 carry power only.

Power grid and IR drop
----------------------

* Bank grid: M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um, with M5 crossing
  the SRAMs' M4 rails. Supply pins on M6. At 5.4 um the M5 straps left 0.68% of drop (run 006).
* Top grid: rails and M5/M6 straps in the band, strip and channels, M7 straps over everything to
  reach the banks' M6 pins, and an M8/M9 mesh.
* Bumps. Supply enters through bumps with 16 um pads, VDD and VSS each on a 50 um grid, offset from
  each other by 25 um in both directions. The M9 pitch of each net is at most 8 um, so every pad
  covers at least two straps of its net. The points on the M9 straps under each pad are given to
  sign-off as ``power.sources``, and the assumption is stated for integration.
* Power. At full activity the SRAMs take 16 x 3 + 4 x 1 = 52 mW at the specification's estimates,
  which we use where they exceed the kit's Liberty. Sign-off measured 185.79 mW on the workload
  at TT, the four banks included (run 034). That is about 1.7 W/mm2, 186 mW over 0.110 mm2, or
  295 mA at 0.63 V. The die holds 42 VDD pads, about 7 mA each.
* IR budget. The specification's 3% per rail is shared, because the drops of the two levels add.
  A bank gets 0.5% for the current that its own M5/M6 straps carry at most 75 um to the M6 pins,
  which the top's M7 straps reach along the whole bank. The top gets 2.5%, since it carries the
  banks' current as well as its own from the bumps down to M7.

Budgets
-------

* Top ports (the specification's): traversal 400 ps in and out, L2 550 ps, register port 2.0 ns on
  ``reg_clk``, referred to the agreed insertion. Uncertainty 30 ps setup and 8 ps hold, OCV 5%.
* Bank ports: 600 ps outside and 400 ps inside for every input and output. The inside share covers
  the flop and the few gates at each bank port. The outside share covers the band's wiring, which
  reaches 150 um across the band. For the returns it ends at the return stage register, and the
  path from the stage down to the strip (114 um over the south bank row) has a cycle of its own.
  These budgets live in the bank's own configuration.
* Vt: SLVT on at most 35% of cells, measured by our own script.

Sign-off set-up
---------------

* Levels: ``signoff/tpf_bank.toml`` and ``signoff/tpf.toml``, which include the locked
  ``signoff/tpf_bank.limits.toml`` and ``signoff/tpf.limits.toml``. The bank runs first, and the
  top's levels check needs the bank's pass on the same GDS and RTL.
* Modes ``func``, ``mbist`` and ``shift`` with clocks ``clk`` and ``reg_clk``.
* Bank: ``cells`` = 44,000, top layer M6, IR 0.5%. Top: ``cells`` = 36,000, top layer M7, supply up
  to M9, IR 2.5%. Each setting is twice the specification's estimate, and the size check allows
  1.5 times it in the synthesised netlist. The measured counts (bank 14,662, top 47,842) lie
  inside that.
* The top's workload run prints ``FIGURE bytes_per_cycle``, ``FIGURE node_latency_cycles`` and
  ``FIGURE fetch_latency_cycles``, held to at least 256, at most 8 and at most 8. Bytes per cycle
  counts returned bytes over a steady window of at least 1,000 cycles in which every port requests
  every cycle, the ports name four different banks and every treelet is resident. The node latency
  is the largest seen without contention, and the fetch latency the largest seen with a slot free,
  contention included.
* Our own scripts cover flat timing across both levels with the port registers against the agreed
  insertion, clock insertion and skew, utilisation, SLVT share, chain lengths, the scan shift
  simulation, the BIST signal count, the four-state reset simulation and the floorplan rules.
* The slot protocol (allocation, fill, failed bursts, references, reads in flight, eviction, core
  reset with bursts open and MBIST entry) is model-checked at two slots, two ports and two treelets
  by ``make model``. All four runs pass, and the three counterexamples that the plan allowed
  (MC1 to MC3) became rules for the RTL, as given in "Jota-TPF slot protocol model checking",
  section Counterexamples and decisions.

Risks
-----

* Crossbar wiring in the band and over the south banks. We judge the band at the first global route,
  before anything is detailed.
* Test muxes at SRAM pins. Each SRAM input is driven from its register in the collar channel, and
  the mux is the only cell between that register and the pin.
* The count-compare-allocate loop. It spans two stages with forwarding, and the grant comes from a
  registered evictable vector.
* Clock insertion. The agreed figure is an integration input. If the spine's figure moves, the tree
  is rebalanced and the port checks rerun.
* SRAM timing rests on typical-only views, so figures through the SRAMs are estimates.
