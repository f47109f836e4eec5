# Known misses

| run | cycle | what the bench sees | rule |
|---|---|---|---|

Resolved: a THRESHOLD write that met a core reset (test=resets, every seed) was lost; the register port now carries such a write out after the reset.

Resolved: the eviction at cycle 7376 of test=resets seed=4 was a bench error. The core reset sampled at 7378 dropped a hit read of slot 29 looked up at 7375, so slot 29 was not evictable at the grant and slot 1 was the right victim; the reference model now keeps the requests that a reset drops when it judges older slots.

Resolved: treelet 220c63 in slots 7 and 27 (test=resets seed=1, cycle 9066), no longer seen after the residency update.
