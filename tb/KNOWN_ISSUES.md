# Known misses

| run | cycle | what the bench sees | rule |
|---|---|---|---|
| test=resets (every seed) | 12988 at seed=3 | A THRESHOLD write of 73 is requested at cycle 12678 and applied. The core reset (12690 to 12694) clears it, and the acknowledge at 12698 ends the transfer without carrying the write out again, so THRESHOLD reads 16. Seen for resets 15 to 24 ns into the write. | A write carried out before or during a core reset is carried out again after it. |
| test=resets seed=4 | 7376 | Slot 1 (treelet 37d38c, granted at 7115, resident since 7371) is evicted for treelet 312c28, while slot 29 (treelet 3af66c, granted at 6125) is resident with no reference since the RELEASE at 7164 and its last hit returned at 7341. | The victim is the resident slot allocated longest ago with zero references and no hit read to return. |

Resolved: treelet 220c63 in slots 7 and 27 (test=resets seed=1, cycle 9066), no longer seen after the residency update.
