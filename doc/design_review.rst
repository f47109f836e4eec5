Jota-TPF design review
======================

The plan was reviewed against the requirements by working concrete cases through it: ordinary
operation (R1), limits, errors and mode changes (R2), and budgets (R3), then a second round on the
fixed plan (S). Each row gives the failing case, its severity, the fix now in the plan or the reason
for none, and the bench run (``+test=NAME``) or flow run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1-1
     - serious
     - A request hits resident slot 5, with no references and no reads, in the cycle in which the
       fetch unit takes slot 5 as victim. The new read or reference is lost or wraps, and a queued
       read can return the new treelet's line. Two grants in successive cycles can also take one
       slot from a stale vector.
     - The evictable vector is registered from the table's next state. Lookups in the grant cycle
       treat the victim as a miss.
     - ``victim``, slot-protocol model
   * - R1-2
     - serious
     - QUEUE events on two counter SRAMs cross the threshold in one cycle. One is granted, the other
       is refused and waits for an event that may never come.
     - Each counter pipeline holds one pending request, granted round-robin. Only a missing victim
       drops a request, and the kept count retries at the next QUEUE.
     - ``crossings``, fetch latency figure (``workload``)
   * - R1-3
     - serious
     - Threshold 1 and two QUEUE events for one absent treelet in one pipeline. The second's lookup
       predates the first's allocation, and the treelet gets two slots.
     - A request whose treelet was given a slot after its lookup is dropped. An assertion checks one
       slot per treelet.
     - ``crossings`` (threshold 1 at every spacing), assertion, slot-protocol model
   * - R1-4
     - serious
     - Slot 3's burst returns an error on beat 5 and the slot is freed at once. Slot 3 is allocated
       again with ARID 3, and the old burst's 26 remaining beats fill the new treelet's lines 0 to
       25.
     - An error marks the slot failed. A failed slot never hits, drops its remaining beats and is
       freed at RLAST. No slot is allocated while its ID is open.
     - ``errors``, slot-protocol model
   * - R2-1
     - serious
     - A core reset alone while L2 holds an accepted AR for slot 3. After the sweep ID 3 is reused,
       and the old burst fills the new treelet. An ARVALID still waiting for ARREADY is dropped,
       which breaks AXI.
     - The L2 link keeps running through a core reset. ARs already granted are issued, old beats
       are accepted and dropped, and their IDs stay closed until RLAST.
     - ``bursts_reset`` (bursts open, AR stalled), slot-protocol model
   * - R1-5
     - moderate
     - A collar register before every SRAM input adds a cycle to the node read, and a fallback when
       the matcher finds no entry adds another.
     - The grant loads the queue head, or the incoming entry, straight into the SRAM address
       register, which is the collar register, and the test mux follows it. The node latency stayed
       6 (7 since the return stage register, RS7).
     - node latency figure (``workload``)
   * - R2-2
     - serious
     - At ``QUEUE_DEPTH`` 16, 256 reads to one slot without acquire wrap an 8-bit in-flight count to
       0, and the slot is evicted with reads queued.
     - The in-flight count is sized from ``QUEUE_DEPTH`` (9 bits at 16), and an assertion guards it
       against wrap.
     - ``hot`` (``QUEUE_DEPTH`` 16 is the default), assertion
   * - R2-3
     - serious
     - ``mbist_mode`` rises with slots resident and a fill open. The march overwrites every row, hits
       then return march data, a fill is lost behind the test mux, and the counter table is left
       dirty.
     - Rising ``mbist_mode`` drops every ready and drains reads and bursts first. Falling
       ``mbist_mode`` clears the residency table once the drain has ended and reruns the counter
       sweep before any port is ready.
     - ``mbist``
   * - R2-4
     - moderate
     - ARREADY low with the AR register full. The next grant allocates a slot with nowhere to put
       its AR, so a burst is lost and its slot fills forever, or ARADDR changes under ARVALID.
     - The AR stage has two entries, and a slot request is granted only while the second is empty.
     - ``crossings`` (ARREADY held low), ``random``
   * - R2-5
     - moderate
     - ``scan_en`` held at 1 in ``shift`` leaves the 100 MHz capture cycle, and the ``scan_en`` net
       itself, timed in no mode.
     - ``shift`` holds only ``test_mode`` at 1 and leaves ``scan_en`` free with an input budget.
     - sign-off timing in ``shift``
   * - R3-1
     - serious
     - 2,136 to 2,648 wires cross the band's centre line on M2, M4 and M6 only, 117% of the 2,187
       M4/M6 tracks of a 60 um band.
     - The band was drawn at 100 um, widened to 129.6 um (runs 009 to 028) and is now 149.04 um,
       with a strip of 16.2 um and a die of 302.742 x 364.348 um (run 029). About 3,900 to 5,000 nets cross the centre line, more than the crossbar
       alone. The band's middle is now within capacity once the global router uses M2, and with
       the cells spread over the band at a density of 0.3 the crossbar no longer packs the south
       channel's mouth; the channels are kept free of cells (run 014).
     - CUGR global routes of runs 005 to 010 (overflow 366,267 to 547,167 without M2), run 012
       (24,649 with the tree), run 013 (2,008) and, with the channels plain, run 015 (172); the
       detailed route of run 015 ends with 3 violations after 12 passes. The wires from the band
       down to the strip took detours from CUGR's count of the band (run 015, setup -1.23 ns at
       sign-off) and now take the guides of a route of their own; run 016 routes clean, with setup
       -248 ps at sign-off. Open: the band's own long nets are still detoured.
   * - R3-2
     - serious
     - Four events on one counter SRAM, or four crossings on four SRAMs in one cycle, push ARVALID
       to cycle 9 or later. A figure taken only without contention would not show it.
     - The grant follows the compare directly (ARVALID in cycle 5), ``evt_ready`` is paced to one
       event ahead at each SRAM, and the figure is taken with contention.
     - ``crossings``, fetch latency figure
   * - R3-3
     - serious
     - The lookup (5,632 XNORs and 2,304 tree gates), crossbar (4,272), strip registers (2,440) and
       residency table (1,568 flops and their enable muxes) already take about 16,700 of the top's
       18,000 estimated cells.
     - The plan states 30,000 to 40,000 and corrects the size from the first synthesis. Clock gates
       replace enable muxes where registers load rarely. ``cells`` stays at twice the
       specification's estimate, as the ceiling rule sets it.
     - first synthesis: about 35,200 cells by unit (plan, section Sizes)
   * - R3-4
     - moderate
     - Cycle 2 carries a 280 um wire, the 32-way compare and a two-stage matcher, about 995 ps of
       1,000 at SS with OCV.
     - The input registers move into the band next to the lookup, and the matcher works from valid,
       ``line[1:0]`` and occupancy in parallel with the compare. A miss uses its own granted return
       slot.
     - placed timing at SS
   * - R3-5
     - moderate
     - With one source point per bump on a 50 um grid, the current of a whole bump cell enters
       through one via stack. An estimate scaled from 2.7% at 1.6 W/mm2 gives 2.0% at this block's
       1.2 W/mm2, the whole top share.
     - Sources on every M9 strap under each 16 um pad. IR split 0.5% bank and 2.5% top, since a
       bank's current flows at most 75 um to its M6 pins.
     - sign-off IR at both levels
   * - S1
     - serious
     - ``rst_n`` and ``reg_rst_n`` asserted together reset the L2 link, which forgets bursts still
       open at L2. After the sweep their IDs are reused, and old beats fill the new slots, which
       then return as hits.
     - The L2 link has its own reset ``l2_rst_n``, asserted with L2's reset. ``rst_n`` and
       ``reg_rst_n`` alone or together keep the link and drain its bursts.
     - ``resets``, ``bursts_reset``
   * - S2
     - serious
     - The clock tree aims at its own 450 ps insertion while neighbours on the core spine sit at up
       to 590 ps. Port constraints counted from the block's own mean arrival hide the 140 ps
       mismatch.
     - The block is balanced to the core spine's agreed insertion on ``clk`` (540 ps at SS)
       within the cap. The figure is an integration input in "Jota-TPF integration notes". The
       clock-tree check holds the traversal and L2 port registers to its window, and the flat
       timing counts their budgets from it, at both corners. ``reg_clk`` is not on the spine, so
       the register port, like the test ports, keeps the SDC's budgets on the block's own mean
       arrival.
     - ``make clock-tree`` and ``make flat-timing``, failing cases ``clock-tree-port-fault`` and
       ``flat-timing-port-fault``. Fails on run 016's sign-off extraction: the traversal and L2
       port registers lie in the window (497 to 558 ps at SS, 303 to 327 ps at FF), and their
       ports pass at FF but miss setup at SS (traversal -156.6 ps, L2 -129.8 ps)
   * - S3
     - serious
     - A request that misses without an immediate grant has no way to return its miss, since only a
       granted read returns.
     - A miss bit in the bank request, the queue entry and the return. A granted miss does not read
       the SRAM and returns with ``ret_hit`` = 0 in its own slot.
     - ``workload``, ``errors`` (misses that wait for their grant), ``hot``
   * - S4
     - serious
     - Threshold crossings in successive cycles on several ports pile up slot requests, and the
       later ones exceed the 8-cycle fetch latency.
     - One event a cycle over the four ports, round-robin, and ``evt_ready`` pacing that counts the
       slot requests already waiting.
     - ``crossings``, ``workload`` (sustained crossings and the fetch latency figure)

The BIST path itself is covered by ``bist``, which injects a stuck cell into each of the 20 macros in
turn and checks ``bist_fail`` and the macro number and row in BIST_STATUS. CI runs it on the RTL, and
sign-off's gate simulation runs it on the synthesised and final netlists of the bank and the top.
The march reaches the macros through the collar's own registers, so the same case then fills every
slot, puts back the stuck cell of each line macro and reads the line of that row through a node
port. This holds the functional address register of every macro to the row that the march reports.
Over those reads each macro must be read once for each hit of its bank and never for a miss.

Findings during implementation
------------------------------

These came from our own synthesis, flow runs and bench, after the plan was fixed. Severity and
columns are as above.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - I1
     - serious
     - The bank's queue entries sat behind clock gates whose enables came from the bank's request
       ports. After the clock tree a gate's clock pin leads the registers by its own subtree, and
       the 64 entry enables missed setup by about 70 ps against the bank's port budget (run 002).
     - The queue entries, grant registers and SRAM write data load through plain data enables. Only
       the read staging keeps its gates.
     - bank clock tree with data enables (run 003): setup +0.5 ps, TNS 0 at SS
   * - I2
     - moderate
     - The bench's reference model judged an eviction wrong around a core reset. A hit read of the
       oldest slot, looked up just before a grant, was dropped by a reset two cycles after the grant.
       The read still kept the slot busy at the grant, so the RTL rightly took the next-oldest
       slot, but the model had forgotten the dropped read and expected the oldest.
     - Bench fix: the reference model keeps the requests that a reset drops when it judges older
       slots. The RTL was right.
     - ``resets`` seed 4
   * - I3
     - serious
     - A register write whose transfer met a core reset was lost, so a THRESHOLD written around a
       reset read back its reset value.
     - RTL fix in the register port: a write whose transfer has not ended is carried out again after
       the reset, with the window given in "Jota-TPF interface", section Register port.
     - ``resets`` seeds 1 to 14
   * - I4
     - moderate
     - The plan paces ``evt_ready`` to one event ahead at each counter SRAM, which allows one event
       every other cycle per SRAM. The RTL accepts at most 2 QUEUE events per 5 cycles at one
       counter SRAM, and one event every 2 cycles at one port.
     - None. Pacing at a fixed latency to the compare is what keeps the fetch latency within 8
       cycles with successive crossings, and the block still takes one event a cycle when the
       events spread over the four SRAMs. The rates are stated in "Jota-TPF interface", section Ray events.
     - ``crossings``, ``workload`` (fetch latency figure)

Review of the return stage register
-----------------------------------

We reviewed the change that adds a return stage register in the band after each port's 4:1 return
mux, with node latency 7 and ten ``clk`` scan chains, against the requirements and the plan as
changed. We worked ordinary operation, resets and mode changes, and the budgets through it case by
case. The last column names the bench test or flow run that must cover each row. What has been
run on the change is given after the table.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 32 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RS1
     - serious
     - Run 023's failing return path, cut by a stage placed next to its mux at the south edge of the
       band. The first half still carries every band wire that the router detoured round the
       congestion, and only the 114 um over the south bank row moves to the second half, so most
       of the 591 ps can stay in the first half. The plan gives each half a full cycle but says
       neither where the stage sits nor how that path's delay divides there.
     - In the plan now: the banks' return outputs keep 400 ps inside and 600 ps outside, the outside
       share ends at the stage, and the band's contents list the stage. Still to be added: where
       each port's mux and stage sit in the band, held there through global placement as the strip
       registers are, and run 023's worst return path split at that place. Band wire and mux must
       fit the 600 ps outside share, and stage to return register the cycle, at SS with 5% OCV.
       The estimate must include the stage's clock and scan nets in the band's crowded middle.
     - Global placement in CI and placed timing at SS, then sign-off timing and flat timing on the
       routed top, for the paths from ``u_bank<b>`` ``ret_*`` to the stage and from the stage to
       the return registers
   * - RS2
     - serious
     - The stage is written with a load enable on its valid bit. ASAP7 has no flop with an enable,
       so each hold mux maps to two cells, as the bank's data enables did, and the top grows from
       47,842 to 47,842 + 2,136 + 4,272 = 54,250 cells. That is over the 54,000 that the size check
       allows at ``cells`` = 36,000. A reset on every bit instead gives 52,114.
     - In the plan now: the stage loads every cycle without an enable, and only its four valid bits
       are reset. Hit, tag and data are qualified by valid. The planned top is about 50,000 cells.
       A stage that loads every cycle also clears its valid in a cycle without a return, so
       back-to-back returns from different banks leave the pin one cycle apart and none is
       repeated.
     - Top synthesis with the stage and the sign-off size check. ``workload`` and ``random`` for
       back-to-back returns, ``resets`` and the four-state reset simulation for the valid bits
   * - RS3
     - moderate
     - The plan's table in section Sizes still planned about 6,000 top flops, while section Test
       puts about 9,000 on the ten ``clk`` chains with the stage's 2,136, and 6,000 + 2,136 is only
       8,136. From the plan's own units the ``clk`` flops come to about 9,100: return registers and
       stage 4,272, residency table 1,600 (32 slots of 50 bits), L2 link about 680, counter
       pipelines about 680, fill register 524, dispatch and grant registers 492, register port
       about 320, input registers 296, BIST about 140, occupancy and grant delay 116. The victim
       order comes on top. Ten chains hold at most 10,000, which leaves about 9%, or under 4% if
       the victim order is a 496-flop age matrix.
     - In the plan now: the Sizes table plans about 9,000 top flops. Still to be added: the top's
       flop count from the synthesised netlist with the stage, and the chain count derived from
       it, with an eleventh ``clk`` chain (``scan_in`` and ``scan_out`` 28 wide) if ten cannot hold
       it.
     - Chain-length check on the scan-inserted top, scan shift simulation through all 27 chains
   * - RS4
     - moderate
     - Slot 5 is the oldest resident slot, with no references, and its last hit read leaves its
       bank in cycle 5. The stage carries no slot, so the in-flight count can only drop from the
       bank's ``ret_slot``, two cycles before the return is at the pin. With the evictable vector
       registered from the next state, the grant can take slot 5 in cycle 6, and ARVALID rises in
       cycle 7 together with the hit's return. "Jota-TPF interface", section Slots, fetch and
       eviction, bars a slot with "a hit read to return", which a testbench judges at the pin, so
       it expects the next-oldest slot. The line returned is still right, because the SRAM was read
       at edge 4.
     - To be added to the plan and the interface: a hit read holds its slot until its bank returns
       it (cycle 5 without contention), and the slot is evictable from the next cycle. The victim
       rule reads "no hit read that its bank has still to return", and with ARREADY high ARVALID
       for the slot's new burst can rise in the cycle in which that read's return is at the pin.
     - ``victim``, with a new check in which the grant falls in the cycle in which the last hit's
       return is in the stage, the victim judged by the stated rule and the return carrying the old
       treelet's line
   * - RS5
     - moderate
     - ``mbist_mode`` rises while hits to every port from different banks are in the stage. A drain
       that ends on empty queues, no read in flight and no open burst lets the march start while
       those returns are still in the stage and the return registers, two cycles after their
       banks. The interface has the march run after the dispatched reads finish with their returns,
       and the plan did not say what the drain waits on.
     - In the plan now: the drain ends when the bank queues are empty, no read lies between its
       grant and its bank's return, the valid bits of the return stage and the return registers
       are clear and no burst is open. The same condition ends the drain when ``mbist_mode`` falls
       early. The interface now starts the march after the last of those returns.
     - ``mbist``, with a new check that raises ``mbist_mode`` with returns in the stage, once
       held and once falling before the drain ends, and every accepted request returning once with
       its line. A new RTL assertion that no BIST operation is issued while a stage or return
       valid bit is set
   * - RS6
     - moderate
     - The plan counted 137 west pins. The interface gives 77 for the register port (``reg_clk``,
       ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_we``, 8 address and 32 + 32 data bits), 57
       for ``test_mode``, ``scan_en``, ``mbist_mode`` and 27 + 27 scan pins, and 2 for
       ``bist_done`` and ``bist_fail``, which is 136. The count was one high before the change as
       well (133 for 132).
     - In the plan now: 136.
     - Floorplan check of pin sides in CI, hand-off pin map
   * - RS7
     - moderate
     - Sign-off holds the workload's node latency figure only to at most 8. A port built without
       the stage, or with it twice, returns in cycle 6 or 8 and still passes. Every exact figure
       in the interface moved by one: the return in cycle 7, and the bound 10 + 4n + f with n
       counted from returns in cycle 7 and f up to eight cycles before the return.
     - None in the plan. We derived the figures again from the pipeline table. A request at the
       head of its queue is matched within four cycles from cycle 1, plus f, and its return is at
       the pin six cycles after its matcher cycle, so the uncontended return is in cycle 7 and the
       bound is 10 + 4n + f. The node latency of 6 given in R1-5 no longer holds.
     - ``workload`` and ``random``, with every uncontended return checked in cycle 7 on each port
       and every return against 10 + 4n + f

A hit, a miss, back-to-back returns to one port from different banks, a fill while returns are in
flight, a core reset with a return in the stage (the top is still in reset at the second edge, so
the stage drops the banks' last return), the counter sweep, the throughput of 256 B a cycle and
the width of the in-flight count (256 queued reads and the pipeline stay within 9 bits) needed no
change.

Runs on the change (commits ``9f91715`` and ``1759b74``):

* RS1. Run 027 places each stage register at the bottom of the band above its return register,
  where the crossbar's step after global placement lifts it from the strip. The stage's inputs
  then run along the band's bottom from the multiplexers, up to 141 um, and the global route
  detoured some of them (``net24584``, 482 um of guides for 141 um). The split of the routed
  return path is given in the run's record.
* RS2. The stage loads every cycle and only its valid bits are reset. Synthesis of the top gave
  49,067 cells (44,742 before), within the 54,000 of the size check. The 2,160 new flops came with
  2,150 inverters, since the kit's flop has only an inverted output.
* RS3. The synthesised top has 9,557 flops (7,397 before), and the ten ``clk`` chains hold 948
  each in run 027.
* RS4. A read leaves the in-flight count in the cycle its return is at the pin, two edges after
  its bank's return, so the victim rule of the interface holds unchanged at the pins.
  ``victim`` fails a slot evicted while its read is in the stage or the return register.
* RS5. ``mbist`` raises ``mbist_mode`` while every port streams into a different bank and fails a
  march write at or before the last return at the pins. No RTL assertion was added. The drain
  waits on the registered idle of the request path, which is one cycle late, so a drain that
  ignores the stage and the return registers still starts the march after the last return and
  cannot be told apart at the pins (``tb/KNOWN_ISSUES.md``). The same check in the bench, by
  reference to the BIST group enables and the crossbar's valid bits, passed on that drain too,
  since no valid bit is set while a group is enabled, and sign-off's bench may not reach inside
  the design. The assertion goes into the RTL with its next change and must hold the valid bits
  clear in the cycle in which the drain ends.
* RS7. ``workload`` and ``random`` check every uncontended return in cycle 7 on each port and every
  return against 10 + 4n + f. All twelve bench runs pass, with node latency 7, fetch latency 5
  and 256 B a cycle, and the mutant draw is caught, 30 of 30 and 20 of 20.

Known deviations
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - deviation
     - reason
     - covered by
   * - The configuration registers (CONTROL, THRESHOLD, L2_BASE) load through enable muxes, not
       through clock gates as the plan gives for rarely loaded registers.
     - The register port has no ``test_mode`` input to open a gate in scan, and the 46 register bits
       cost one mux each.
     - ``registers``
