Jota-TPF slot protocol model checking
=====================================

The slot protocol decides who owns each of the 32 treelet slots and each of the 32 AXI IDs. The
counter pipelines request slots, the fetch unit grants them and L2 fills them. Reads and
references keep slots resident, and resets and MBIST take them back. We checked this protocol with
the Murphi model checker Rumur before trusting the residency and fetch RTL. Two models were used,
both at the smallest size at which requests collide: two slots (so two IDs), two traversal ports
and two treelets. ``make model`` (``make -C model``) builds and runs them. It is not part of CI.

Every rule that the models showed to be necessary is a constant in the model source. ``make -C
model counterexamples`` turns each one off in turn and requires the checker to fail, so every
check has been seen to fail on a bad design. Each failing case below is written out cycle by cycle
as a bench scenario.

Models
------

Message model
~~~~~~~~~~~~~

The message model treats each protocol step as one atomic message. It contains:

* slot allocation from a pending slot request, with the victim rule (lowest free slot whose ID is
  closed, else the oldest resident slot with no references and no reads in flight)
* the AR register with an ARREADY stall, and the L2 side, which accepts ARs and returns beats of
  different IDs in any interleaving
* R beats with OKAY or error responses, RLAST, the fill count and the failed state
* requests with and without acquire, reads in flight from lookup to return, and RELEASE from the
  port that holds the reference
* a core reset alone at any time, with open bursts turned stale
* ``l2_rst_n`` together with L2's own reset
* MBIST entry (drain, then march, which overwrites the node buffer) and exit (table cleared, sweep)

A message that the receiving state does not expect is an error. For example, a beat whose ID is
not open, a beat for a free or resident slot, or a second AR on an ID that L2 still has open.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model fires one rule per clock edge and holds every register that carries residency
state between edges. Inputs are chosen freely in each cycle (a core or link reset, a read on each
port, one event, ARREADY and one R beat). It contains:

* lookups of reads and events in their lookup cycle, answered from the table
* the evictable vector, registered at each edge from the table's next state
* the victim and slot grant in the cycle that holds the pending request, and the table and AR
  register updated at the next edge, so ``l2_arvalid`` rises in cycle 5 after the event handshake
* lookups in the grant cycle, which treat the victim as a miss
* the counter pipeline of each treelet (SRAM read, compare, pending request), in which each stage
  drops a request whose treelet is granted a slot from its lookup cycle onwards
* reads in flight, counted up at the dispatch edge and down at the SRAM read edge
* the dispatch register, a per-port queue and the SRAM address register of one bank, with a
  round-robin read grant, the bypass of an empty queue and no read grant at the edge of a fill write
* the link's stale flags, the fill register and the bank write one edge after the table update
* a core reset of two edges, during which the AR register and open flags are kept and beats are
  dropped, and ``l2_rst_n``, which clears everything

The request register, the event register and the link's R input register only delay a pin by one
edge. They are left out, and each input is taken in its own lookup cycle.

Sizes and cuts
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - item
     - model
     - design
   * - slots and IDs
     - 2
     - 32
   * - treelets
     - 2
     - 2^22. Each treelet has its own counter pipeline in the model.
   * - lines per treelet (beats)
     - 2
     - 32
   * - reference limit
     - 1
     - 4095
   * - ports
     - 2
     - 4. Port 1 reads without acquire.
   * - banks
     - 1
     - 4. Reads name the line written last.
   * - queue entries per port
     - 1 or 2
     - ``QUEUE_DEPTH``. A port holds at most that many reads before the SRAM.
   * - core reset
     - 2 edges
     - at least 4 edges

The pipeline model is run in three cuts so that each run ends within five minutes on four threads:

* ``slot_pipeline`` has two ports, one-entry queues and both resets. It checks every safety
  property, but not progress. Rumur's final liveness pass at this size would take about a quarter
  of an hour at the rate seen, since it runs on one thread.
* ``slot_pipeline_queue`` has one port with two-entry queues and no resets. This is the smallest
  size at which a queue can reorder a port, and it also checks progress.
* ``slot_pipeline_reset`` has one port with one-entry queues and both resets, and it also checks
  progress.

The following are left out of both models:

* Counts and the threshold. Every QUEUE event crosses, as at THRESHOLD 1. A QUEUE event that does
  not cross only takes its place in the counter pipeline, and CONTROL.ENABLE is always 1.
* Counter SRAM timing, forwarding between back-to-back updates, the clear of a granted entry and
  the sweep's length. The sweep ends after any number of cycles.
* A second treelet in one counter pipeline. A crossing that meets a waiting request of its own
  pipeline is therefore always a duplicate and is dropped. The RTL's hold register, which keeps
  such a crossing for another treelet, is not modelled.
* The RTL's second AR entry, which takes a grant while an AR waits for ARREADY. The model grants
  only while the AR register is free.
* The RTL's update stage, which counts a lookup's hit and a RELEASE one edge after the dispatch
  edge. It masks a slot with such a hit out of the victim choice and forwards the updated reference
  count to the next lookups. The model counts at the dispatch edge, as the plan does.
* RELEASE events that find no reference. These are ignored and only counted, so the pipeline model
  offers a RELEASE only for a treelet that holds a reference.
* Resets of idle links. The pipeline model applies a reset only while an AR or a burst is open.
* MBIST in the pipeline model. The message model covers MBIST entry and exit.
* Statistics, the register port, the return staging and the return register after the SRAM read.
  Reads in flight are counted down at the SRAM read edge, which is no later than in the design, so
  the model allows at least every eviction that the design allows.
* Latency bounds, which Murphi cannot express. The fetch-latency limit with successive crossings is
  left to the bench.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - kind
     - property
     - checked as
   * - ownership
     - A treelet holds one slot at most.
     - invariant, both models
   * - ownership
     - A read in flight that hit keeps its slot resident with its treelet, and the slot's count
       equals the reads in flight on it. A reference held by a port keeps its slot resident, and
       the count equals the references held (message model).
     - invariants, and an assertion at every grant that the victim's next-state counts are zero
   * - ownership
     - An ID is never allocated or sent on an AR while open. A stale ID belongs to a free slot, and
       a filling or failed slot owns a live ID. The link's open flags agree with L2.
     - assertions at grant and AR, invariants
   * - data
     - A hit returns the named treelet's line. Each line of each slot records the treelet whose data
       it holds, and a resident slot holds its own treelet in every line, allowing for the write
       still in the fill register.
     - assertion at each read, invariant
   * - order
     - Beats of one ID fill lines in order. Reads of one port leave the bank in request order.
     - assertions at the beat and at the SRAM read
   * - messages
     - No beat on a closed ID, no beat for a free or resident slot, no second burst on an open ID,
       no read and fill write at one edge, no queue overflow.
     - errors and assertions
   * - progress
     - From every state, every read can be answered, every burst can close, every slot request can
       be granted or dropped and an MBIST drain can end.
     - Rumur liveness (AG EF), and no state without a successor
   * - reachability
     - Both slots resident, a failed slot waiting for RLAST, a stale burst next to a new fill, a
       miss waiting in a queue, a slot request waiting for the AR register, and others.
     - cover properties, which fail when they are never reached

Results
-------

Runs used Rumur 2025.02.02 with four threads. The C was compiled with ``cc -O2 -mcx16``. The state
counts of the pipeline model include its input phase.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 14 26

   * - run
     - states
     - rules fired
     - run time
     - result
   * - ``slot_messages``
     - 26,788
     - 240,700
     - 1.1 s
     - no error, 5 covers hit
   * - ``slot_pipeline``
     - 610,361
     - 9,234,538
     - 121 s
     - no error, 6 covers hit
   * - ``slot_pipeline_queue``
     - 37,491
     - 563,604
     - 28 s
     - no error
   * - ``slot_pipeline_reset``
     - 104,389
     - 1,084,510
     - 66 s
     - no error

A first version of the pipeline model ran for more than five minutes and passed 61 million states
without ending. It kept the request, event and R input registers, and it chose all inputs in one
rule. Removing the registers and taking the reset in a separate step brought the full run to two
minutes.

Each switch turned off gives the failure below. All nine were run (``make -C model
counterexamples``, 3.5 minutes).

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - switch turned off
     - run
     - failure
   * - ``OPEN_AT_GRANT``
     - messages
     - beat for a slot that is not filling
   * - ``EXIT_AFTER_DRAIN``
     - messages
     - beat for a slot that is not filling
   * - ``FAILED_UNTIL_RLAST``
     - messages
     - beat for a slot that is not filling
   * - ``DROP_SNOOPS_LOOKUP_CYCLE``
     - pipeline
     - a treelet holds two slots
   * - ``EVICTABLE_FROM_NEXT``
     - pipeline
     - eviction of a slot in use
   * - ``VICTIM_MISSES``
     - pipeline
     - eviction of a slot in use
   * - ``STALE_AT_CORE_RESET``
     - pipeline
     - beat for a slot that is not filling
   * - ``VICTIM_ID_CLOSED``
     - pipeline
     - allocation of an open ID
   * - ``RETURN_ORDER_BYPASS``
     - pipeline, queue cut
     - return out of request order

Counterexamples and decisions
-----------------------------

Three of the failures are gaps in the plan that the models found. Its text allowed both a correct
and a failing design. The other six confirm rules that the plan already states, and the review's
bench tests cover most of them. Cycle numbers follow the interface note: the handshake is in
cycle 0, and a request or event is looked up in cycle 1.

MC1: an AR waiting at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan says that bursts open at a core reset turn stale, but not whether an AR still waiting for
ARREADY is open. If the open flag is set at the AR handshake, the following happens. A grant loads
the AR register for slot 0 and a core reset clears the table. Then the AR completes, and its beats
arrive for a free slot whose ID is not stale. Slot 0 could then be filled under a treelet it no
longer holds.

Decision: an ID is open from the edge at which its grant loads the AR stage. At a core reset
every open ID turns stale, including an ID granted at that same edge. The stale flags are therefore
loaded from the open flags' next state, at every reset edge.

Bench scenario:

1. THRESHOLD 1, ``l2_arready`` low. A QUEUE event for treelet A (no slot yet) is handshaken in
   cycle 0, and ``l2_arvalid`` rises for slot 0 in cycle 5.
2. ``rst_n`` is asserted from cycle 7 for 4 cycles while ``l2_arvalid`` stays high.
3. After the sweep ``l2_arready`` rises. The AR for slot 0 must complete with treelet A's address.
4. QUEUE events for treelet B cross. B must get slot 1 and not slot 0, because ID 0 is still open.
5. L2 returns A's 32 beats on ID 0. Each is accepted with ``l2_rready`` high and dropped, and B's
   burst on ID 1 fills normally.
6. Reads of B hit only after B's RLAST and return B's lines. Reads of A miss. After A's RLAST on ID
   0, a crossing for treelet C may take slot 0.

MC2: mbist_mode falling during the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan clears the residency table when ``mbist_mode`` falls. A ``mbist_mode`` pulse that ends
while the drain still has a burst open clears a filling slot. Its ID is open but not stale, so its
remaining beats arrive for a free slot.

Decision: the drain always ends before the table is cleared. When ``mbist_mode`` has fallen by
then, no march runs. The drain waits for the AR stage to empty, for no open or stale ID, for no
read in flight and for an empty fill register. "Jota-TPF interface", section MBIST, states that the
table is then cleared once the drain has ended.

Bench scenario:

1. A crossing for treelet A is granted slot 0. L2 accepts the AR and returns beats 0 to 9 on ID 0.
2. ``mbist_mode`` rises, and falls 4 cycles after it is seen (before beat 10).
3. L2 returns beats 10 to 31. All ports stay not ready, and ``bist_done`` stays low.
4. The ports open only after RLAST and the sweep. Reads of A then miss. No assertion fires, and
   BIST_STATUS is unchanged.

MC3: a grant in the lookup cycle of a second crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan drops a request whose treelet was allocated since its lookup. A grant in the lookup cycle
itself is not yet in the table that the lookup reads. If the drop counts only later grants, the
second request of a treelet escapes and the treelet gets two slots.

Decision: the event lookup counts a grant of the same treelet in the same cycle as present. Each
later stage of the counter pipeline (SRAM read, compare, pending) compares its treelet with the
grant of every cycle that it spends there.

Bench scenario (THRESHOLD 1, free slots, ``l2_arready`` high):

1. QUEUE event for treelet A (no slot) handshaken in cycle 0. Its request is pending in cycle 4 and
   granted in cycle 4, and ``l2_arvalid`` rises for slot 0 in cycle 5.
2. A second QUEUE event for A handshaken in cycle 3 (lookup in cycle 4, the grant cycle). The event
   must be accepted in that cycle: choose a port and a gap that the pacing lets through.
3. Exactly one AR must be seen for A. A second AR for A on another ID is the failure, and the
   one-slot-per-treelet assertion fires in the same cycle as the second grant.

MC4: a hit in the cycle before a grant (review R1-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the evictable vector registered from the table's current state, a hit in cycle G-1 raises the
slot's reads in flight at edge G, but the vector loaded at that edge still shows the slot as
evictable. A grant in cycle G then evicts it, and the read returns the new treelet's line.

Bench scenario:

1. All 32 slots resident and without references. Slot 5 is the oldest.
2. A read of slot 5's treelet T is handshaken in cycle 2 (lookup in cycle 3). A crossing for an
   absent treelet U is handshaken in cycle 0, so that its grant is in cycle 4.
3. The grant must take the next-oldest slot and not slot 5. The read returns T's line with
   ``ret_hit`` = 1.

MC5: a hit in the grant cycle (review R1-1, ``victim``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the same set-up with the read handshaken in cycle 3, so that it is looked up in the grant
cycle. Slot 5 is the victim, and the read must miss (``ret_hit`` = 0) and take no reference. A hit
would raise the victim's count at the edge that allocates it. The model's assertion at the grant
fires.

MC6: a core reset with bursts open (review R2-1, S1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the stale flags, beats of a burst opened before a core reset reach a slot that the reset
freed. Scenario: slot 0 filling treelet A and L2 half-way through the burst, then ``rst_n`` for 4
cycles. The remaining beats must be dropped, and no later read of any treelet may return A's
lines from slot 0. The MC1 bench scenario with ``l2_arready`` high covers this.

MC7: a free slot with an open ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, slot 0 is free but its ID is stale. A victim rule that ignores open IDs
allocates it, and the new AR reuses ID 0 while L2 still has ID 0 open. Steps 4 and 6 of MC1 cover
this.

MC8: an error response mid-burst (review R1-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot freed at its error beat has the rest of its burst arriving for a free slot. Scenario: an
error response on beat 5 of slot 3. Then beats 6 to 31 must be dropped and the slot must never hit.
Slot 3 must not be allocated before RLAST, and after RLAST it may be.

MC9: order past an empty queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the bank takes the incoming read in preference to its queue head, a port's reads leave the bank
out of order. Scenario: a fill to bank 0 holds the bank for a cycle while port 0 sends reads R1 and
R2 to bank 0 in cycles 0 and 1. The returns must come in the order R1, R2, hits and misses alike.

Rules for the RTL
-----------------

The models pass only with the following rules. The plan does not state them, and the RTL must keep
them:

* An ID is open from the edge at which its grant loads the AR stage, not from the AR handshake.
* At every core reset edge the stale flags are loaded from the open flags' next state, which
  includes the ID granted at that edge and excludes an ID closed by RLAST at that edge. Beats that
  the link takes during a core reset update no slot.
* The event lookup counts a grant of the same treelet in the same cycle as present, and every later
  counter-pipeline stage drops its request on a grant of its treelet.
* A crossing that finds its own pipeline's request still waiting is dropped or held. A held
  crossing of the same treelet is dropped when the waiting request is granted.
* The evictable vector covers resident slots only. Free slots are judged from the current state,
  with their ID closed.
* RELEASE lookups also treat the victim as a miss. A RELEASE of the victim finds no reference.
* Reads in flight count down no earlier than the SRAM read of the line.
* A slot turns resident at the edge after its last beat, and that beat's line is written one edge
  later. The first read of that line is at least two edges after the write.
* The MBIST drain ends before the table is cleared, even when ``mbist_mode`` falls first. It waits
  for an empty AR stage, for no open or stale ID, for no read in flight and for an empty fill
  register.
