# Known misses

| run | cycle | what the bench sees | rule |
|---|---|---|---|
| test=resets seed=1 | 9066 | Treelet 220c63 gets slot 7 (AR at 8983, from the QUEUE handshaken at 8978). A second QUEUE, handshaken at 8981, looks up in the grant cycle 8982, waits behind other slot requests and is granted slot 27 at 9066; the design's own one-slot-per-treelet assertion stops the run. seed=4 shows the same at 5078. | A request whose treelet was given a slot after its lookup is dropped. |
| test=resets seed=3 | 12988 | A THRESHOLD write of 73 is requested at cycle 12678 and applied; the core reset (12690 to 12694) clears it, and the acknowledge at 12698 ends the transfer without carrying the write out again, so THRESHOLD reads 16. Seen for resets 15 to 24 ns into the write. | A write carried out before or during a core reset is carried out again after it. |
