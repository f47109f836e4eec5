# Jota-TPF

Jota-TPF is the treelet node prefetcher of one GPU ray-tracing core. It counts the rays that queue
on each treelet (a 2 KB BVH subtree of 32 lines), fetches a popular treelet from L2 into one of 32
slots, and serves node reads to four traversal units from four node-buffer banks. It is built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the top `tpf` (counter table, residency table,
crossbar, fetch, MBIST and register port) and the hardened bank `tpf_bank` (per-port queues and four
256x128 SRAMs), placed four times as `u_bank0` to `u_bank3`.

![Routed bank](doc/images/tpf_bank_routed.png)

*The routed bank (run 008): the SRAM row in mirrored pairs along the south edge, pins on the north
edge. The top's global route congestion is in `doc/images/tpf_congestion_run009.png` (band
129.6 um) and `doc/images/tpf_congestion_run010.png` (multiplexers above the ports): the band's
middle and the strip still overflow.*

## Status

The trial netlist is complete and the first full pass is under way. The bank is routed, streamed
to GDS and through a full `signoff run` with one miss, since found to be a bench error. The top is placed within the timing
target and its clock tree is built; its routing stopped in the first pass, and its sign-off is
not done. Nothing is signed off.
Each figure names the run or commit that made it (records in `runs/`); `make ci` passed on a clean
clone of commit 568a804 in 21 minutes with other runs on the machine, and its function part
(bench, mutants, coverage, reset simulation) again at 56849e5 after a reference model fix. Later
commits touch only records, the README and the pending list.

| target | specification | measured | run |
|---|---|---|---|
| bytes returned per cycle | at least 256 | 256 | bench `workload` (`make ci-function`) |
| node latency, uncontended | at most 8 cycles | 6 | bench `workload` |
| fetch latency, slot free, contention included | at most 8 cycles | 5 | bench `workload` |
| bench runs passing | 12 of 12 | 12 of 12 | `make ci-function` |
| mutants caught, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20) | `signoff run --only ...,mutants,coverage` at b2b9be7 |
| RTL coverage, lines / branches | 90% / 90% | 99.3% / 99.1% | same run |
| bank cells at first synthesis | 22,000 planned | 14,662 (QUEUE_DEPTH 16) | run 003, unchanged at run 008 |
| top cells, own logic (banks as black boxes) | 18,000 estimated, 30,000 to 40,000 planned | 44,742, planned size corrected | `make tpf-synth` at 8bc84a8 (run 010) |
| bank placed setup WNS, SS, func and mbist | within 5% of 1 ns | +11.1 ps | run 003 |
| top placed setup WNS, SS, func and mbist | within 5% of 1 ns | -3.0 ps (TNS -21.2 ps) | run 010 |
| bank routed setup / hold slack, all modes and corners | 0 | +7.0 ps / +3.6 ps | run 008, `signoff run` |
| bank static IR drop | 0.5% | passes | run 008, `signoff run` |
| bank router violations, drc, lvs | 0 | 0, pass, pass | run 008 |
| top global route overflow (CUGR), band 129.6 um | 0 | 277,778 (run 009), 527,018 (run 010) | `make congestion-tpf` |
| top clock insertion / skew, SS | 450 ps planned, cap 590 / cap 100 ps | 452 to 614 / 162 ps | run 010 |
| top setup / hold after the tree, placement wires | 0 | -18.6 ps SS / +14.0 ps FF | run 010 |
| SLVT share of cells | at most 35% | 21.4% top, placed | run 010 |
| top static IR drop | 2.5% | not run | - |

## Closed and open

Closed at this commit:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`),
  integration notes and the model checking record.
- Slot protocol model-checked in Murphi (`make model`, not in CI): four runs pass, three
  counterexamples became design rules.
- RTL of both levels at full size. The cones that missed the top's placed timing are cut (victim
  from registered counts, fill bank from a decoded beat ID), `evt_ready` no longer follows the
  reset pin in scan, and the L2 beat data has no clock gate.
- Testbench with reference model, twelve runs, all passing, every mutant of the draw caught, and
  coverage in CI. The four-state reset simulation runs in Icarus (`make reset-xsim`) and rejects
  its two failing cases.
- Both levels placed on their designed floorplans with scan chains and clock gates, placed timing
  within the target at both levels (bank run 003, top run 010).
- The bank: routed, GDS, full `signoff run` with every check passing but gatesim, one run of 24
  (run 008). That miss was a reference model error (an eviction still held in the AR stage), fixed
  at 56849e5; the gate simulation of the bank then passed 24 of 24.
- Own checks written, each with a failing case: scan chain map and shift simulation
  (`make scan-map scan-sim`, all 25 chains shift on the placed netlists), flat timing and clock
  tree across the levels (`make flat-timing clock-tree`), SLVT share, utilisation and BIST
  signals (`make design-checks`). They run on the routed top once it exists.

Open:
- Top routing: the global route overflows at every band tried (band 99.9 um: 342,338, run 007;
  129.6 um: 277,778, run 009). The band height (review finding R3-1) is set at 129.6 um and the
  strip at 16.2 um, but the overflow in the band's middle and in the strip is not solved. Moving
  each crossbar multiplexer above its register made it worse (527,018, run 010).
- The top's clock tree misses the plan: 452 to 614 ps of insertion and 162 ps of skew at SS (run
  010), against 450 ps planned, the 590 ps cap and the 100 ps cap. The leaves that serve the strip
  reach it over the banks; the plan's trunk with its own branches into the strip is not built.
- Top routing: the detailed router was stopped in its first pass with 156,556 violations (run
  010). Top GDS, full `signoff run`, flat timing, IR drop and power are not run yet, so the die
  outline is not yet a goal.
- The cell count of the top (44,742) is over the specification's ceiling of 36,000 (`size`), with
  the function as specified: the residency table (20,572 cells) and the crossbar (9,688) dominate.
- The bank's full `signoff run` has not been repeated since the reference model fix; its
  `runs/signoff.csv` row is from run 008.
- Under back-to-back fills the matcher lets a queued request wait longer than the
  specification's bound; one matcher mutant outside the current draw (the hold one cycle longer on
  a fill) survives the bench (`tb/KNOWN_ISSUES.md`).
- The bank's SRAM row sits against the vertical channel, not at the die's outer corners as the
  plan drew it, which keeps the 512-bit fill and return buses short to the crossbar. The bank's
  pins are on M3 alone, since a mirrored bank cannot have both M3 and M5 on the top's tracks.
- The configuration registers load through enable muxes rather than clock gates.
- The slot protocol models leave out the counter pipeline's hold register, the second AR entry,
  the update stage one cycle after the lookup and the victim chosen a cycle ahead.
- The ECO stage (`scripts/eco.tcl`, `make eco-test`) repairs and legalises on a routed bank, but
  its detailed route stopped at 76 violations and then ran out of memory, so it is not yet a stage
  of the flow. The bank of run 008 needs no ECO.
- RTL freeze is not declared.

## Using it

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only
lock,design,bench,mutants,coverage` at the top and `--only lock,design,bench` at the bank, the
four-state reset simulation in Icarus with its two failing cases, the bank's flow through global
placement with the floorplan check and its failing case, and `signoff run --early` on the placed
bank and the synthesised top.

`make signoff` builds both levels to GDS, runs a full `signoff run` of the bank and then of the top,
and the own checks (flat timing, clock tree, scan map and shift, reset simulation, floorplan and
scan rules on the routed databases, SLVT share, utilisation and BIST signals). Other targets: `make
tpf_bank-place` (and `-synth`, `-floorplan`, `-cts`, `-route`, `-final`, the same for `tpf`),
`make timing-tpf`, `make congestion-tpf`, `make model`. Each stage saves a database under `build/`
and is redone only when the content of its inputs changes.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, and Rumur for `make model`. `signoff` does not trace scan chains or
time the levels together, so `make scan-map scan-sim flat-timing clock-tree` stand in for those.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model, L2 model, SRAM models with fault injection |
| `model/` | Murphi models of the slot protocol |
| `sdc/` | constraints of each level, modes `func`, `mbist`, `shift` |
| `flow/` | flow library and the set-up, floorplan, grid, pin and clock scripts of each level |
| `scripts/` | scan swap, stitch, map and shift simulation, floorplan, flat timing, clock tree and design checks, reset simulation |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, review table, integration notes, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `mk/` | make targets of the own checks |
