# Known misses

| run | cycle | what the bench sees | rule |
|---|---|---|---|
| test=resets (every seed) | 12988 at seed=3 | A THRESHOLD write of 73 is requested at cycle 12678 and applied. The core reset (12690 to 12694) clears it, and the acknowledge at 12698 ends the transfer without carrying the write out again, so THRESHOLD reads 16. Seen for resets 15 to 24 ns into the write. | A write carried out before or during a core reset is carried out again after it. |

Resolved: the eviction at cycle 7376 of test=resets seed=4 was a bench error. The core reset sampled at 7378 dropped a hit read of slot 29 looked up at 7375, so slot 29 was not evictable at the grant and slot 1 was the right victim; the reference model now keeps the requests that a reset drops when it judges older slots.

Resolved: treelet 220c63 in slots 7 and 27 (test=resets seed=1, cycle 9066), no longer seen after the residency update.
