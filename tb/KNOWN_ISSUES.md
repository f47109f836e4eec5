# Known misses

| run | cycle | what the bench sees | rule |
|---|---|---|---|

Resolved: a THRESHOLD write that met a core reset (test=resets, every seed) was lost; the register port now carries such a write out after the reset.

Resolved: the eviction at cycle 7376 of test=resets seed=4 was a bench error. The core reset sampled at 7378 dropped a hit read of slot 29 looked up at 7375, so slot 29 was not evictable at the grant and slot 1 was the right victim; the reference model now keeps the requests that a reset drops when it judges older slots.

Resolved: treelet 220c63 in slots 7 and 27 (test=resets seed=1, cycle 9066), no longer seen after the residency update.

Resolved: the fetch of treelet 33631e granted at cycle 4473 (test=random seed=1, bank gate simulation from random start 2) was a bench error. A grant at cycle 4425 evicted the treelet and then waited in the AR stage's second entry for 45 cycles while ARREADY was held low, and the QUEUE event at 4441 crossed the threshold as it should. The reference model judged that event 24 cycles late, before the hidden grant had surfaced, and still took the treelet as resident. The reference model now judges nothing while an AR waits for ARREADY.

## Weaknesses not checked

Every return in every test is held to the matcher's wait bound (Jota-TPF interface, Node reads, Latency), except around a reset, sweep or MBIST, which the other latency checks leave out as well. The bound grants a cycle for every R beat, so while beats come every cycle it sets no limit, and only the 2,000-cycle limit applies there.

The last section of test=hot checks the diagonal's hold. Two ports ask now and then, each beside another port's stream into the same bank, while beats arrive in three cycles of ten. Over eight rounds every cell asks once. A cell left out of the hold loses four cycles on a fill where the bound gives one. Mutant 108 (port 0 to bank 1 left out of the hold) is caught there, with 15 returns over the bound in the sign-off mutant run. The opposite fault survives every run: the diagonal held one extra cycle on a fill of bank 0 (tpf_matcher.sv:25, request[12] stuck at 1 in the blocked term). It adds a hold only in a cycle that has a fill write, and the bound grants a cycle for each of those, so its waits can never exceed the bound. It only moves the priority, which the specification leaves free.

The MBIST drain's wait on the valid bits of the return stage and the return registers is not seen at the pins or at the SRAM models. The registered idle flag, the mode, the BIST controller's first state, its group registers and the collar all lie between the end of the drain and the first SRAM operation of the march, so the bench sees the first march write seven cycles after the last return at the pins. A copy of tpf_xbar.sv whose busy term left out the stage, the return registers and the read completions wrote five cycles after the last return, and test=mbist passed on it. The bench holds the first march write to a cycle after the last return, and bist_done to at least 2,560 operations after that write, which is all that "Jota-TPF interface", section MBIST, fixes. Row RS5 of "Jota-TPF design review", section Review of the return stage register, also asks for an RTL assertion that no BIST operation is issued while a stage or return valid bit is set, and the RTL has none yet.

A check of that form was tried in the bench, by hierarchical reference to the BIST group enables and the crossbar's valid bits, and left out. Sign-off's design check refuses a bench that reaches inside the design (bench/inside), and the netlists of gate simulation lack the names, so the check could run only in a second build of the bench outside sign-off. It also missed the copy above: there the last return register is valid in the cycle before the mode enters the march, and the groups are enabled a cycle after that, so no valid bit is set while a group is enabled. It failed only on a copy whose busy term kept the first grant delay register alone (test=mbist, cycle 11603, all five groups enabled with every return register valid), which the RTL's in-flight assertion also stops. The assertion that RS5 needs therefore goes into the RTL with its next change, and it must hold the stage and return valid bits clear in the cycle in which the drain ends, not only while the groups are enabled.

A hit read that left its slot's in-flight count one cycle early would let a grant take the slot in the cycle after the return at the pin, one cycle before the RTL does. The interface allows a victim there, so test=victim accepts either outcome in that cycle. A read that completed at its bank's return, two cycles early, lets the grant take the slot while the return is in the return register, and test=victim fails on it with "evicted at cycle 4668 with a read returning at cycle 4668".

Coverage leaves two branches unreached, and none is excluded:

- The hold register taking a new crossing in the cycle that it passes its own crossing to the pending request (tpf_counter_pipe.sv, the second `if (crossing)`). Three crossings would have to be in one pipeline at once, which the pacing (a pipeline with two items takes no event) appears to rule out. No proof of this exists, so the branch is listed rather than excluded.
- A burst that ends before its 32nd beat (tpf_residency.sv, the FREE arm after `beat_last`). The specification does not support other beat counts, so the L2 model never sends one.

The counter's saturation branch (tpf_counter_pipe.sv, `else if (&old_count)`) is reached, but no run counts an entry to 65535 by events: one counter SRAM takes at most two QUEUE events in five cycles, so one entry needs about 164,000 cycles to saturate, far beyond the time the runs may take. Saturation by counting is therefore not checked.

The reads of the line macros are counted at the pins of the SRAM model and checked only in the last section of test=bist, over four hits and four misses in each bank. A chip enable that reads more often than the grants ask is seen at the node ports only in the data of a miss, which the specification leaves undefined (Jota-TPF interface, Node reads), so no check at the ports alone can find it.

The SRAM models draw the data of an unread output from the same random stream as the stimulus. From a random start a bank macro can be read in the first few cycles, before the bank reset arrives from the top's reset register, so each start of gate simulation runs different traffic in test=random, and a failure from one start cannot be repeated from zeros with the same traffic.

The reset check from an unknown state runs in Icarus on the RTL itself. Icarus takes the else branch of an `if` whose condition is unknown, so idle inputs can define a register that has lost its reset. The bench therefore asserts all three resets from time zero, keeps every other input unknown until two edges after each reset pin rises, and judges the outputs from the first cycle after the reset. A register without reset that the idle inputs define in that first cycle, and that reaches an output only later, is still missed. Concurrent assertions are not simulated, and the Yosys `proc` front (RESET_XSIM_FRONT=yosys) leaves out the immediate checks of the RTL as well.

Every run holds each event to the 32-cycle acceptance bound ("Jota-TPF interface", Ray events, Pacing), counting only cycles with ARREADY high on an open port, and prints its longest wait. A rotation that starves a port in step with the pacing is found by the last section of test=crossings alone. The random traffic draws its counter SRAMs at random and never keeps such a step, and on the earlier arbitration, which that section starves, its longest wait was 26 cycles.

Every run checks the order in which the event ready goes round the ports ("Jota-TPF interface", Ray events, Acceptance). A ready may go to one port at a time, and only to a port whose event waited without a handshake in the cycle before. The reference model keeps the ports that may hold the first place in the rotation. The place moves to the next port in the handshake cycle of its port's event, and after every open cycle in which its port had no event waiting. A ready must go to the first port in the rotation that could take its event. No port ahead of it may have had a RELEASE or a kind 2 or 3 event waiting, and ahead of a QUEUE event none may have had a QUEUE event waiting for the same counter SRAM, which covers the hold on the first port's SRAM. In an open cycle with a RELEASE or a kind 2 or 3 event waiting, some port must be given a ready in the next cycle. The mutant that holds bit 0 of the rotation index `first_port + 2'(i)` at 0 (tpf_evt_in.sv:97) fails every run with this check. In test=workload the first message is "event ready on port 2 out of turn, first place on port 0" at cycle 1830.

The pins show neither the pacing state nor, in every cycle, whether the ports were open, so parts of the rule are not judged. A QUEUE event that is passed over is taken to be paced, unless a later port was given a QUEUE event for the same counter SRAM, and only the 32-cycle bound limits its wait. A cycle counts as open only when a request or event ready is high in the next cycle, which takes the request and event sides of the traversal ports to open and close together. After a cycle without any ready the model keeps both the held and the passed place, and it does not judge a RELEASE or kind 2 or 3 event left waiting in that cycle. The specification does not say where a reset leaves the first place, so after every core reset the model starts from all four ports and keeps each place that the readies still allow. A fault that moves the place to one that is still allowed goes unseen until the readies rule the others out. Each run prints how many readies were judged and how many of them had a single possible first place, which was at least 87% in every run.

Reset pins change at least 5% of a period away from a rising edge of their clock, so a pin that falls at an edge, which the design may take at that edge or the next, is never tried. The first-edge assertion ("Jota-TPF interface", Resets) is judged after every reset that the bench applies once the power-on reset has ended. In the power-on reset the register side is judged from its third cycle, because its synchroniser starts unknown, and the core side not at all. With test_mode high the pins act directly, and test=registers looks at the outputs only two cycles into that reset.

After an MBIST exit only rows 0 and 1 of the counter SRAMs are read back, by QUEUE events of tag FFF at four exit times in test=mbist. A sweep that left march data in another row would be seen only if later traffic used that row with tag FFF, and the sweep that follows a core reset during MBIST is not read back this way.
