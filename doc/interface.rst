Jota-TPF interface
==================

Jota-TPF serves node reads to four traversal units from 32 treelet slots of 2 KB, counts the rays
that queue on each treelet and fetches a popular treelet from L2 into a slot. This note gives what
is seen at the pins of the top ``tpf`` and of the hardened bank ``tpf_bank``, and every rule that
the testbench checks.

Conventions
-----------

* All traversal, L2 and test ports are synchronous to ``clk`` (1.0 GHz). The register port is
  synchronous to ``reg_clk`` (200 MHz), which is asynchronous to ``clk``.
* Cycle numbering: a handshake (valid and ready high) happens in cycle 0 and is sampled by edge 1.
  A latency counts cycles from the handshake cycle to the first cycle in which the result is at the
  pin.
* Once valid is high it stays high, with its data stable, until the handshake. Every ready is a
  registered output and does not depend on valid in the same cycle. The block never has a
  combinational path from an input to an output.
* A port accepts no transfer while the logic behind it is in reset, in the counter sweep or in MBIST.

Top ports
---------

Each traversal port ``p`` (0 to 3) has the prefix ``tp<p>_``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``l2_rst_n``
     - in
     - 1
     - L2 link and core reset, active low, asserted asynchronously together with L2's own reset
   * - ``reg_clk``
     - in
     - 1
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asserted asynchronously
   * - ``tp<p>_req_valid``
     - in
     - 1
     - node request valid
   * - ``tp<p>_req_ready``
     - out
     - 1
     - node request ready
   * - ``tp<p>_req_data``
     - in
     - 48
     - ``{tag[47:28], acquire[27], treelet[26:5], line[4:0]}``
   * - ``tp<p>_ret_valid``
     - out
     - 1
     - node return valid for one cycle (no ready, the traversal unit always accepts)
   * - ``tp<p>_ret_hit``
     - out
     - 1
     - 1 for a hit with the line, 0 for a miss
   * - ``tp<p>_ret_tag``
     - out
     - 20
     - tag of the request
   * - ``tp<p>_ret_data``
     - out
     - 512
     - the 64 B line, undefined for a miss
   * - ``tp<p>_evt_valid``
     - in
     - 1
     - ray event valid
   * - ``tp<p>_evt_ready``
     - out
     - 1
     - ray event ready
   * - ``tp<p>_evt_data``
     - in
     - 24
     - ``{kind[23:22], treelet[21:0]}``, kind 0 QUEUE, 1 RELEASE, 2 and 3 accepted and ignored
   * - ``l2_arvalid``, ``l2_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake
   * - ``l2_arid``
     - out
     - 5
     - slot number
   * - ``l2_araddr``
     - out
     - 40
     - ``L2_BASE + treelet * 2048``, modulo 2\ :sup:`40`
   * - ``l2_arlen``, ``l2_arsize``, ``l2_arburst``
     - out
     - 8, 3, 2
     - constant 31, 6 (64 B) and INCR (1)
   * - ``l2_rvalid``, ``l2_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake
   * - ``l2_rid``
     - in
     - 5
     - slot of the beat
   * - ``l2_rdata``
     - in
     - 512
     - one line per beat
   * - ``l2_rresp``
     - in
     - 2
     - bit 1 set (SLVERR, DECERR) marks the burst failed
   * - ``l2_rlast``
     - in
     - 1
     - last beat of the burst
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase request and acknowledge
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - word index
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - write and read data
   * - ``test_mode``
     - in
     - 1
     - scan test: clock gates enabled, reset synchronisers bypassed
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 27, 27
     - scan chains (table under Test)
   * - ``mbist_mode``
     - in
     - 1
     - level, asynchronous, enters MBIST while high
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - end and result of the march

The L2 master has no other AXI4 signals. The integrator ties ARLOCK, ARCACHE, ARPROT and ARQOS at
the L2 side as the core's other read masters do.

Node reads
----------

A request names a treelet, a line of it and a 20-bit tag. The line lives in bank ``line[1:0]`` at
row ``{slot, line[4:2]}``. Every accepted request returns exactly once, on its own port, with
``tp<p>_ret_tag`` equal to its tag.

* Hit. At its lookup (cycle 1) the treelet holds a resident slot, that slot is not the victim
  granted in that cycle, and, for a request with ``acquire`` set, the slot's reference count can
  take one more. The count holds at most 4095, and acquires to one slot in one cycle are counted in
  port order 0 to 3, so the later ones miss at the limit. A hit returns the named line with
  ``ret_hit`` = 1, and a hit with ``acquire`` takes one reference.
* Miss. A request to a treelet with no slot, or to a free, filling or failed slot, misses. A miss is
  queued and answered like a hit, in its own return slot, with ``ret_hit`` = 0 and undefined data.
  A miss takes no reference.
* Order. Returns of one port from one bank come back in request order, hits and misses alike.
  Returns of one port from different banks may come back in any order.
* Latency. Without contention the return is at the pin in cycle 7 (node latency 7, limit 8). A
  request waits behind the same port's earlier requests to that bank. At the head of its queue it
  is read within four cycles plus one for each cycle with a fill write to any bank, because the
  matcher is round-robin and holds its priority while a fill blocks it. A request handshaken in
  cycle 0 therefore returns by cycle 10 + 4n + f. Here n counts the port's earlier requests to that
  bank that return in cycle 7 or later, and f counts the R beats taken from cycle 0 until eight
  cycles before the return.
* Throughput. Each bank reads one line a cycle. With every port requesting every cycle, the four
  ports naming four different banks and no fill, every port is ready every cycle and the block
  returns 256 B a cycle.
* ``tp<p>_req_ready`` is low in the cycle after one in which the port's requests to one bank that
  are handshaken (that cycle's included) and not yet granted their read reach 16, the depth of a
  bank queue. It is also low while the port is closed (reset, sweep, MBIST), and high otherwise.
* A slot that holds references or has a hit read still to return is never evicted, so a hit always
  returns the line of the treelet that it named.

Ray events
----------

A QUEUE event counts one ray on its treelet, and a RELEASE event drops one reference. Kinds 2 and 3
are accepted and have no effect.

* Acceptance. At most one event is accepted per cycle over the four ports, so at most one
  ``tp<p>_evt_ready`` is high in a cycle. Ready is offered only to a port whose ``evt_valid`` was
  high, without a handshake, in the previous cycle, so it is never offered in the cycle after that
  port's handshake. Ports are served round-robin. The first place in the rotation stays on a
  port with an event waiting until that event is taken, and then passes to the next port. From a
  port with no event waiting it passes on in every cycle. While the first port's QUEUE event waits
  on a closed counter SRAM (see Pacing), no other port's QUEUE event is taken for that SRAM. QUEUE
  events for the other SRAMs, RELEASE and kinds 2 and 3 are still taken from the other ports.
* Pacing. Ready for a QUEUE event is withheld while its counter SRAM (``treelet[1:0]``) already has
  an event that would be ahead of it by more than one, and while the slot requests already waiting
  could push its first AR past the fetch-latency limit. A counter SRAM takes at most 2 QUEUE events
  per 5 cycles, and a port at most one event every 2 cycles. RELEASE and kinds 2 and 3 are not
  paced by their SRAM. An event valid from cycle 0 on an open port, with ``l2_arready`` high, is
  handshaken in cycle 32 at the latest.
* Counting. The counter entry is ``treelet[9:0]`` (SRAM ``treelet[1:0]``, row ``treelet[9:2]``) and
  its tag is ``treelet[21:10]``. A matching valid entry counts up by one and saturates at 65535. A
  tag mismatch or an invalid entry restarts the entry at count 1 with the new tag. Back-to-back
  updates of one entry see each other. The count goes on while the treelet is resident.
* Crossing. If the new count reaches THRESHOLD (0 acts as 1), CONTROL.ENABLE is 1 and the treelet is
  neither resident nor filling nor failed, the event raises a slot request.
* RELEASE drops one reference of the treelet's resident slot. A RELEASE that finds no resident slot,
  or a count of zero, is ignored and counted in STAT_BAD_RELEASES.
* Timing. A RELEASE handshaken in cycle 0 is judged in cycle 1, together with the node requests
  looked up in that cycle. A QUEUE event handshaken in cycle 0 is compared with THRESHOLD in
  cycle 3.
* Fetch latency. With a free slot and ``l2_arready`` high, a crossing event handshaken in cycle 0
  has ``l2_arvalid`` high for its slot by cycle 8, and in cycle 5 when nothing contends. This holds
  with crossings in successive cycles on any mix of ports and counter SRAMs.

Slots, fetch and eviction
-------------------------

* Slot grant. One slot request is granted per cycle, round-robin over the four counter SRAMs. The
  AR stage has two entries, and grants go on while the second is empty. With ``l2_arready`` high
  the grant is made in the cycle before ``l2_arvalid`` rises for it. While an AR waits for
  ``l2_arready``, at most one more granted AR waits behind it. The grant clears the count of the
  treelet's counter entry if the entry still holds that treelet's tag. An entry that another
  treelet's tag has taken since the crossing is left as it is.
* Waiting requests. Each counter pipeline holds one pending slot request and one held crossing, so
  up to eight slot requests can wait.
* Victim. The lowest-numbered free slot whose ID has no open burst, else the resident slot allocated
  longest ago with zero references and no hit read to return. Filling and failed slots are never
  victims. If there is no victim the request is dropped and the count is kept, so the next QUEUE
  event of that treelet retries.
* A request whose treelet was given a slot after its lookup is dropped, so a treelet never holds two
  slots.
* ``l2_araddr`` = L2_BASE + ``treelet`` * 2048, ``l2_arid`` = slot. ``l2_arvalid`` stays high with
  the address stable until ``l2_arready``.
* Fill. The beat's ``l2_rid`` gives the slot and the slot's own beat count gives the line, so beat
  k carries line k. Beats of different bursts may interleave in any order. After beat 32 with
  ``l2_rlast`` and no error the slot is resident.
* Error. ``l2_rresp[1]`` = 1 on any beat marks the slot failed. A failed slot never hits, its
  remaining beats are dropped, and it is freed at ``l2_rlast``. Its treelet is fetched again only
  when a later QUEUE event crosses the threshold.
* ``l2_rready`` is high whenever the L2 link is out of reset, including core reset and MBIST.
* No two bursts of one ID are ever open. A beat whose ID has no open burst is accepted and dropped.
  L2 must end every burst with ``l2_rlast`` on beat 32, and other beat counts are not supported.
* STAT_EVICTIONS counts the grants that took a resident slot. A failed burst counts once in
  STAT_FILL_ERRORS.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - same treelet, several ports in one cycle
     - Each request looks up alone and sees the same slot state. Acquires count in port order 0 to
       3 against the 4095 limit.
   * - request and QUEUE event for one treelet in one cycle
     - Independent. The request sees the residency of its lookup cycle.
   * - QUEUE events for one counter entry in successive cycles
     - Every update sees the one before it. At most one slot request is raised for the treelet
       until its slot is freed.
   * - QUEUE update of an entry that meets the grant of that entry
     - An event handshaken in the grant cycle or in the four cycles before it may or may not be
       counted after the clear. Later events count from zero. With ``l2_arready`` high the grant
       is in the cycle before ``l2_arvalid`` rises for that treelet, and behind a waiting AR it is
       earlier.
   * - request to a slot chosen as victim
     - A lookup in the grant cycle or later misses. With ``l2_arready`` high that is a request
       handshaken two cycles or fewer before ``l2_arvalid`` rises for the new burst, or later.
       While an earlier AR waits for ``l2_arready`` the grant cycle is not seen at the pins, and a
       request to the old treelet handshaken during the wait may hit or miss. A hit in an earlier
       lookup keeps the slot from being the victim.
   * - acquire against eviction
     - As above. An acquire that misses takes no reference.
   * - acquire and RELEASE on one slot in one cycle
     - The RELEASE is judged on the count before the cycle's acquires, and the acquire limit on the
       count before the cycle's RELEASE. Both then apply.
   * - RELEASE against allocation
     - A RELEASE of a treelet that is filling, or whose slot is the victim, finds no reference and
       is counted as bad. It never touches another treelet's slot.
   * - request against the end of a fill
     - A request handshaken in or before the cycle of the ``l2_rlast`` handshake misses. One
       handshaken four or more cycles after it hits. In between the outcome is free.
   * - fill write against read on one bank
     - The fill goes first and the read waits a cycle. Fill and read never meet on one row,
       because a filling slot never hits.
   * - two ports on one bank in one cycle
     - One is read, the others wait in their queues. Which one is free, but each port keeps its own
       order.
   * - one port's return slot
     - At most one return per port per cycle, so returns never collide.
   * - two grants on one slot
     - Never. Consecutive grants take different slots.
   * - CONTROL.ENABLE cleared
     - Counting goes on. ENABLE acts at the threshold compare only, so no crossing after the write
       takes effect raises a request. Slot requests already waiting (at most eight) are still
       granted, and ARs already granted are still issued.
   * - THRESHOLD or L2_BASE written in traffic
     - Applies to compares and ARs after the write takes effect. Against events in flight the order
       is free.
   * - statistic written while counting
     - The write clears it. Events of the clearing cycle are counted after the clear.
   * - register access against a core reset
     - A write whose transfer has not ended is carried out again after the reset, as given under
       Register port. A read returns the value of its access, before the reset or after it.
   * - register access against ``reg_rst_n``
     - The transfer is abandoned. A write that the clk side has sampled stays applied, otherwise it
       is lost.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack``, and for a read
``reg_rdata`` is valid while ``reg_ack`` is high. The requester lowers ``reg_req`` and the block
then lowers ``reg_ack`` at the next edge. The requester holds ``reg_req`` low until ``reg_ack`` is
low.

* Request and acknowledge cross through two-flop synchronisers, and address and data held stable are
  sampled on the clk side. With ``clk`` running, ``reg_ack`` is first high in ``reg_clk`` cycle 4
  to 7, counted as under Conventions from cycle 0, the cycle that the first edge seeing ``reg_req``
  samples. An access first seen during a core reset, or before a write that a core reset
  interrupted has been carried out again, has ``reg_ack`` first high by cycle 25, counted from the
  later of that cycle 0 and the ``reg_clk`` cycle in which ``rst_n`` and ``l2_rst_n`` are both
  high again. ``clk`` may stop, and a register access not yet acknowledged then waits until it runs
  again.
* A new ``reg_req`` may rise in the cycle after ``reg_ack`` falls. The block starts it once the last
  acknowledge has fallen on the clk side, and it is acknowledged within the same 4 to 7 cycles.
* The clk side does nothing while the core is in reset, so an access not yet acknowledged waits
  until the core reset ends. A write is carried out after a core reset that is asserted before the
  ``reg_clk`` edge that samples ``reg_req`` low at the end of its transfer. A reset asserted in the
  two ``reg_clk`` cycles after that edge may or may not carry it out again, and a later reset clears
  it like any earlier write. The next transfer starts once the write has been carried out again.
  Registers are accessible during the counter sweep and MBIST.
* Configuration and statistics live on ``clk`` and are reset by the core reset. Statistics are 32
  bits, wrap, and are written with any value to clear them. A read taken in traffic may miss the
  events of the last three ``clk`` cycles. It is exact once the block has been idle for 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 8 52

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CONTROL
     - rw
     - 0x1
     - bit 0 ENABLE (crossings raise slot requests)
   * - 0x01
     - THRESHOLD
     - rw
     - 16
     - [15:0] count that raises a slot request, 0 acts as 1
   * - 0x02
     - L2_BASE_LO
     - rw
     - 0
     - [31:11] base address bits 31:11
   * - 0x03
     - L2_BASE_HI
     - rw
     - 0
     - [7:0] base address bits 39:32
   * - 0x04
     - BIST_STATUS
     - ro
     - 0
     - bit 0 DONE, bit 1 FAIL, bit 2 RUNNING, [12:8] MACRO, [23:16] ADDRESS
   * - 0x08
     - STAT_HITS
     - ro, write clears
     - 0
     - requests answered with a hit, counted at lookup
   * - 0x09
     - STAT_MISSES
     - ro, write clears
     - 0
     - requests answered with a miss, counted at lookup
   * - 0x0A
     - STAT_FETCHES
     - ro, write clears
     - 0
     - AR handshakes, except those of ARs granted before a core reset and issued after it
   * - 0x0B
     - STAT_EVICTIONS
     - ro, write clears
     - 0
     - slot grants that evicted a resident slot
   * - 0x0C
     - STAT_BAD_RELEASES
     - ro, write clears
     - 0
     - RELEASE events that found no reference
   * - 0x0D
     - STAT_FILL_ERRORS
     - ro, write clears
     - 0
     - bursts marked failed

Bits not listed read 0 and ignore writes, and so do addresses not listed. Writes to BIST_STATUS are
ignored. A request counted at lookup is counted even if a core reset then drops it.

Resets
------

Each reset pin clears both stages of a two-flop synchroniser in its own domain at once, so a reset
acts at the first edge of its clock that sees the pin low. The release passes both stages. A pin
that falls within its budget is seen by the next edge. In ``func`` and ``mbist`` the budget is
500 ps after the ``clk`` edge for ``rst_n`` and 500 ps after the ``reg_clk`` edge for
``reg_rst_n``, and ``l2_rst_n`` has the budget of the other L2 inputs. With ``test_mode`` high the
synchronisers are bypassed and the pins act directly.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_n``
     - Resets every core register except the L2 link. The traversal ports' readies and returns are
       low from the cycle after the first edge that sees the pin low. Residency is cleared,
       requests, returns and events in flight are dropped (no return is given for them),
       configuration takes its reset values and statistics and BIST status read 0. A register
       write still in transfer is carried out again after the reset, as given under Register
       port. The 256-cycle counter sweep follows. ARs already granted are issued and complete
       their handshake. Beats of bursts open at the reset are accepted and dropped without effect,
       errors included, and their IDs stay closed to allocation until their ``l2_rlast``.
   * - ``l2_rst_n``
     - Resets the L2 link (AR stage, open-burst and stale flags) and the whole core as ``rst_n``
       does. ``l2_arvalid`` and ``l2_rready`` are low from the cycle after the first edge that sees
       the pin low until the release has passed both stages. It must be asserted together with
       L2's own reset, because bursts open at L2 are forgotten.
   * - ``reg_rst_n``
     - Resets the ``reg_clk`` side of the register port only. ``reg_ack`` is low and ``reg_rdata``
       0 from the ``reg_clk`` cycle after the first edge that sees the pin low. A transfer in
       flight is abandoned. A ``reg_req`` still high when the reset ends starts a new transfer,
       once the clk side's acknowledge of the old one has fallen.

``rst_n`` and ``reg_rst_n`` alone or together keep the L2 link and drain its open bursts. Only
``l2_rst_n`` forgets them.

No port is ready while its logic is in reset or in the sweep. After ``rst_n`` or ``l2_rst_n`` rises
the traversal ports stay closed for at least 258 ``clk`` cycles, and ``tp<p>_req_ready`` is high by
cycle 270 if nothing else holds it. An access in the first cycle after a reset ends is held by its
handshake and served when the port opens.

Each reset must be asserted for at least 4 cycles of its own clock (``rst_n`` and ``l2_rst_n`` 4
``clk`` cycles, ``reg_rst_n`` 4 ``reg_clk`` cycles). The core needs 2 edges in reset. The first
resets the top, and the second, which the top must still be in reset for, resets the banks from the
top's reset register, so that no return left in a bank reaches a port after the reset. The
``reg_clk`` side needs one edge. A pin held low for 4 periods gives more than that, because the
reset acts from the first edge that sees the pin low and lasts until the release has passed both
stages. We keep the same figure for all three resets so that one reset controller can drive them
alike. ``mbist_mode`` is a level and must also hold each value for at least 4 ``clk`` cycles to
be seen.

MBIST
-----

A rising ``mbist_mode`` drops every ready within 4 cycles. Slot requests not yet granted are
dropped, ARs already granted complete, and dispatched reads and open bursts finish, with their
returns and fills as in normal operation. The march starts after the last of those returns, and
BIST_STATUS.RUNNING is then 1.

The march is March C- at 1 GHz on all 20 macros in parallel: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0), with words all 0 or all 1. It takes 10 x 256 operations.
``bist_done`` then rises with ``bist_fail``, and both stay high until ``mbist_mode`` falls.
BIST_STATUS keeps DONE, FAIL, MACRO and ADDRESS of the last march until the next march starts or a
core reset. MACRO and ADDRESS give the first failing macro (the lowest number among those failing
in the first failing cycle) and its row, and read 0 when nothing failed.

When ``mbist_mode`` rises with the ports open, cycle 0 is the cycle that the first edge seeing it
high samples. ``bist_done`` is then first high in the latest of the cycles below, which is cycle
2,572 when nothing is in flight.

.. list-table:: March end
   :header-rows: 1
   :widths: 55 45

   * - from
     - ``bist_done`` first high in cycle
   * - the rise of ``mbist_mode``
     - 2,572
   * - the last return at a port, in cycle r
     - r + 2,571
   * - the last ``l2_rlast`` handshake, in cycle l
     - l + 2,572, or l + 2,571 if that beat writes no line (failed burst, or burst left open by a
       core reset)
   * - the last QUEUE event handshake, in cycle e
     - e + 2,573

A falling ``mbist_mode`` stops the march if it still runs, clears the residency table and runs the
counter sweep before any port is ready again. The line SRAMs are not cleared, and no slot is
resident afterwards. After ``mbist_mode`` falls the traversal ports stay closed for at least 259
``clk`` cycles, and ``tp<p>_req_ready`` is high by cycle 271 if nothing else holds it. If the drain
ends later, both figures count from its last return at a port or its last ``l2_rlast`` handshake
instead.

* ``mbist_mode`` falling before the drain ends: no march runs, the table is cleared once the drain
  has ended, the sweep runs and BIST_STATUS is unchanged. The open bursts are L2's to finish, so
  the block sets no bound of its own on the drain.
* ``mbist_mode`` falling during the march: DONE and FAIL read 0, MACRO and ADDRESS hold the first
  failure seen so far or 0, and the pins stay low.
* ``mbist_mode`` raised during a counter sweep takes effect when the sweep ends. If it has fallen
  by then, the ports open as after that sweep alone. If not, the block drains and runs the march.
* A core reset during MBIST stops the march. If ``mbist_mode`` is still high when the sweep ends,
  the block drains and starts a new march.

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 20 30 50

   * - number
     - macro
     - contents
   * - 4b + k (0 to 15)
     - ``u_bank<b>/u_sram/g_macro[k].u_sram``
     - data bits 128k+127:128k of every line of bank b
   * - 16 + k (16 to 19)
     - ``u_counter/g_pipe[k].u_sram/u_sram``
     - counter entries with ``treelet[1:0]`` = k

Test
----

In func and mbist mode ``test_mode`` and ``scan_en`` are 0. In shift mode ``test_mode`` is 1 and
both clocks run at 100 MHz. Chains hold at most 1,000 flops and never mix clocks.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 75

   * - ``scan_in``/``scan_out`` index
     - chain
   * - 4b + c (0 to 15)
     - bank b, chain c (four identical chains in every bank)
   * - 16 to 25
     - top flops on ``clk``
   * - 26
     - flops on ``reg_clk``

In the RTL every ``scan_out`` is tied 0 and ``scan_en`` is unread, because scan is inserted in the
flow.

Port timing
-----------

Port delays are the specification's. They are referred to the clock at the core spine's agreed
insertion, which "Jota-TPF integration notes" gives.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - input delay (max)
     - output delay (max)
   * - ``tp*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``l2_*``
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns

Minimum delays are 0. Uncertainty is 30 ps for setup and 8 ps for hold. The reset pins go only to
their synchronisers and are timed as given under Resets. ``mbist_mode`` is asynchronous and goes
only to a synchroniser.

Bank ports
----------

The bank ``tpf_bank`` follows the top's grant and fill strobe and never arbitrates. Every bank port
is driven by a flop on one side and reaches a flop on the other through at most a few gates. Each
``req<p>_`` group (p = 0 to 3) carries one port's requests.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset register
   * - ``req<p>_valid``
     - in
     - 1
     - a request of port p for this bank
   * - ``req<p>_miss``
     - in
     - 1
     - the request missed: no SRAM read, returns with ``ret_hit`` = 0
   * - ``req<p>_slot``
     - in
     - 5
     - slot
   * - ``req<p>_line``
     - in
     - 3
     - ``line[4:2]``
   * - ``req<p>_tag``
     - in
     - 20
     - request tag
   * - ``grant_valid``, ``grant_port``
     - in
     - 1, 2
     - read the head of port ``grant_port``'s queue, or its incoming entry when the queue is empty
   * - ``fill_valid``
     - in
     - 1
     - write strobe of this bank
   * - ``fill_slot``, ``fill_line``
     - in
     - 5, 3
     - row ``{fill_slot, fill_line}``
   * - ``fill_data``
     - in
     - 512
     - line, shared by all banks
   * - ``ret_valid``, ``ret_hit``
     - out
     - 1, 1
     - return of a granted entry, hit or miss
   * - ``ret_port``, ``ret_slot``, ``ret_tag``
     - out
     - 2, 5, 20
     - port, slot and tag of the entry
   * - ``ret_data``
     - out
     - 512
     - line read, undefined for a miss
   * - ``bist_en``, ``bist_we``, ``bist_re``
     - in
     - 1, 1, 1
     - BIST select, write and read
   * - ``bist_addr``
     - in
     - 8
     - row
   * - ``bist_data``
     - in
     - 1
     - background written and expected, copied to every bit
   * - ``bist_fail``
     - out
     - 4
     - one bit per SRAM k, set for a read that mismatched
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the bank's four chains

Timing at the bank pins, with inputs driven in cycle t:

* ``req<p>_*`` in cycle t is written into port p's queue at edge t+1, unless the same cycle's grant
  takes it directly. The top never sends a request to a full queue.
* ``grant_valid`` in cycle t loads the selected entry into the SRAM address register at edge t+1,
  the SRAMs are read at edge t+2 and ``ret_*`` is valid in cycle t+3 for one cycle. A granted miss
  does not read the SRAMs but returns in the same cycle t+3. The top grants only a port with an entry
  queued or arriving in that cycle.
* ``fill_valid`` in cycle t writes ``fill_data`` at edge t+2 (address register at t+1). The top never
  raises ``fill_valid`` and ``grant_valid`` in one cycle.
* ``bist_*`` in cycle t (controller register loaded at edge t) reaches the collar registers at edge
  t+1, the SRAM operation is at edge t+2 and the compare register at edge t+3. ``bist_fail`` is
  valid in cycle t+4 (BIST_LATENCY = 4) and is not sticky. While ``bist_en`` is high the SRAMs take
  only BIST operations.

The budgets at the bank ports are 600 ps outside and 400 ps inside for every input and output.
