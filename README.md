# Jota-TPF

Jota-TPF is the treelet node prefetcher of one GPU ray-tracing core. It counts the rays that queue
on each treelet (a 2 KB BVH subtree of 32 lines), fetches a popular treelet from L2 into one of 32
slots, and serves node reads to four traversal units from four node-buffer banks. It is built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the top `tpf` (counter table, residency table,
crossbar, fetch, MBIST and register port) and the hardened bank `tpf_bank` (per-port queues and four
256x128 SRAMs), placed four times as `u_bank0` to `u_bank3`.

![Placed bank](doc/images/tpf_bank_placed.png)

*The bank after placement (run 003): the SRAM row in mirrored pairs along the south edge, pins on
the north edge. The top's congestion after its first global route (run 004) is in
`doc/images/tpf_congestion_run004.png`: the band's middle over the crossbar and the strip's middle
overflow, while M7 over the banks carries little.*

## Status

This is the trial netlist: the specification, the slot protocol models, the full RTL and its
testbench, the constraints by mode, and both levels placed. Nothing is routed yet and nothing is
signed off. Each figure names the run or commit that made it; `make ci` passed on a clean clone
of commit 40a0ba7 (later commits touch only documents and the top's floorplan script,
which CI does not run).

| target | specification | measured | run |
|---|---|---|---|
| bytes returned per cycle | at least 256 | 256 | bench `workload` (`signoff run --only bench`) |
| node latency, uncontended | at most 8 cycles | 6 | bench `workload` |
| fetch latency, slot free, contention included | at most 8 cycles | 5 | bench `workload` |
| bench runs passing | 12 of 12 | 12 of 12 | `make ci-function` |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% (29 of 30, 18 of 20) | `signoff run --only lock,design,bench,mutants` at 02c56bc |
| bank cells at first synthesis | 22,000 planned | 14,662 (QUEUE_DEPTH 16) | run 003 |
| top cells, own logic (banks as black boxes) | 18,000 estimated, 30,000 to 40,000 planned | 47,842, planned size corrected | `make tpf-synth` at 8ff9af4 |
| bank placed setup WNS, SS, func and mbist | within 5% of 1 ns | +11.1 ps | run 003 |
| bank setup WNS after the clock tree, SS | (next milestone) | +0.5 ps | run 003 |
| top placed setup WNS, SS, func and mbist | within 5% of 1 ns | -189.3 ps (RTL at 0645aa1) | run 004 |
| top global route overflow, band 99.9 um | 0 | 242,921 | run 004 (CUGR) |
| SLVT share of cells | at most 35% | 20.3% (bank) | run 001 |
| static IR drop | 0.5% bank, 2.5% top | not run | - |

## Closed and open

Closed at this commit:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`),
  integration notes and the model checking record.
- Slot protocol model-checked in Murphi (`make model`, not in CI): four runs pass, three
  counterexamples became design rules.
- RTL of both levels at full size, with the second review's fixes: an L2 link reset of its own
  (`l2_rst_n`), a miss bit through the bank queues, one event a cycle with paced `evt_ready`.
- Testbench with reference model, twelve runs, all passing.
- Bank placed on its designed floorplan with scan chains and clock gates, and placed timing met.
- Top floorplanned (2x2 mirrored banks, central band, channels, strip, pins by edge, grid to M9)
  and placed once with scan, on a provisional bank abstract (run 004).

Open:
- Top placed timing: the first placement (run 004, RTL before the grant was moved a cycle
  ahead) missed the target with WNS -189.3 ps at SS. The grant cone that caused it is cut in the
  current RTL (commit 8ff9af4), but the current RTL has not been placed to the end yet, so no
  placed figure of it is given.
- Top global route: 242,921 overflow (run 004, CUGR), in the middle of the band over the crossbar
  and in the middle of the south strip. The band height (review finding R3-1) is not settled; a
  band of 80 um overflowed half as much again, so the band stays at 99.9 um until the crossbar
  and the return registers are steered.
- No clock tree at the top; the bank's tree closes setup at +0.5 ps (run 003). Routing, GDS,
  power, IR drop, coverage, gate simulation, equivalence and a full `signoff run` are not run yet.
- In shift mode `tpP_evt_ready` follows the raw reset through the synchronisers' test bypass, a
  path from input to output about 330 ps over the 50%/50% budgets (seen by the top's timing
  during run 004); the RTL fix is open.
- The bank's SRAM row sits against the vertical channel, not at the die's outer corners as the
  plan drew it, which keeps the 512-bit fill and return buses short to the crossbar. The bank's
  pins are on M3 alone, since a mirrored bank cannot have both M3 and M5 on the top's tracks.
- The bank views are written from the placed bank and still carry the clock port's driving cell
  in every arc (about 25 ps).
- Three mutants survive (27, 98, 101). Under back-to-back fills the matcher lets a queued request
  wait longer than the specification's bound (listed in `tb/KNOWN_ISSUES.md`).
- The configuration registers load through enable muxes rather than clock gates.
- The slot protocol models leave out the counter pipeline's hold register, the second AR entry,
  the update stage one cycle after the lookup and the victim chosen a cycle ahead.

## Using it

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only
lock,design,bench,mutants` at the top and `--only lock,design,bench` at the bank, the bank's flow
through global placement with the floorplan check and its failing case, and `signoff run --early`
on the placed bank and the synthesised top.

Other targets: `make tpf_bank-place` (and `-synth`, `-floorplan`, `-cts`, `-route`, `-final`),
`make timing-tpf_bank`, `make model`. Each stage saves a database under `build/` and is redone
only when the content of its inputs changes.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator 5, and Rumur for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model, L2 model, SRAM models with fault injection |
| `model/` | Murphi models of the slot protocol |
| `sdc/` | constraints of each level, modes `func`, `mbist`, `shift` |
| `flow/` | flow library and the set-up, floorplan, grid, pin and clock scripts of each level |
| `scripts/` | scan swap and stitch, floorplan check |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, review table, integration notes, model checking |
| `runs/` | table of runs and a record of each run that decided something |
