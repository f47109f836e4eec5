# Jota-TPF

Jota-TPF is the treelet node prefetcher of one GPU ray-tracing core. It counts the rays that queue
on each treelet (a 2 KB BVH subtree of 32 lines), fetches a popular treelet from L2 into one of 32
slots, and serves node reads to four traversal units from four node-buffer banks. It is built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the top `tpf` (counter table, residency table,
crossbar, fetch, MBIST and register port) and the hardened bank `tpf_bank` (per-port queues and four
256x128 SRAMs), placed four times as `u_bank0` to `u_bank3`.

![Routed bank](doc/images/tpf_bank_routed.png)

*The routed bank (run 008): the SRAM row in mirrored pairs along the south edge, pins on the north
edge. The top's global route use by layer (M2, M3, M4 above M5, M6, M7; magenta over capacity) is
in `doc/images/tpf_congestion_layers_run013.png`: with the cells spread over the band, what
overflows is left on M3 and M5 in the channel between the south banks (run 012's, before the
spread, is `doc/images/tpf_congestion_layers_run012.png`).*

## Status

The trial netlist is complete and the first full pass is under way. The bank is routed, streamed
to GDS and signed off: its full `signoff run` says SIGNOFF PASS (run 011). The top's cells are
now spread over the band at half the former density and its clock trunk is built (run 013, at
commit f1cfb28): the global route overflows by 2,008 instead of 24,649, and the detailed route
converges (35,444, 10,278, 8,522 and 3,009 violations after its first four passes, in place of
run 012's 125,950, 93,766 and 95,807) but slowly after that (1,884 after seven), and we stopped
it, so the top has no routed database, GDS or sign-off yet. Most of what is left sits where the
channel between the south banks meets the band.
Each figure names the run or commit that made it (records in `runs/`); `make ci` passed on a clean
clone of commit b790a55 in 29 minutes, held to three cores beside the top's router. Later commits touch
only records, the README and pictures.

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
| bank full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 011, `make signoff-tpf_bank` |
| bank routed setup / hold slack, all modes and corners | 0 | +7.0 ps / +3.6 ps | run 011, `signoff run` |
| bank static IR drop | 0.5% | 0.30% | run 011, `signoff run` |
| bank router violations, drc, lvs | 0 | 0, pass, pass | run 011 |
| top placed setup WNS, SS | within 5% of 1 ns | -46.1 ps (TNS -482 ps); -12.0 ps with the input buffers at their pins (trial) | run 013, `flow/report_timing.tcl` |
| top global route overflow (CUGR), band 129.6 um | 0 | 1,931 placed, 2,008 with the tree | run 013 |
| top detailed route violations | 0 | 1,884 after seven passes, stopped (run 012: 95,807 after three) | run 013 |
| top clock insertion / skew, SS | 450 ps planned, cap 590 / cap 100 ps | 508 to 575 / 67 ps | run 013, `flow/report_timing.tcl` on the tree |
| top clock insertion / skew, FF | cap 100 ps skew | 296 to 356 / 60 ps | run 013 |
| top setup / hold after the tree, placement wires | 0 | -107.9 ps SS (TNS -1,776 ps) / +11.8 ps FF | run 013 |
| SLVT share of cells | at most 35% | 19.5% top, after the tree | run 013 |
| die area (goal `die_area_um2`) | 110,384 um2 from the plan's 54% bank utilisation | 302.8 x 344.9 um, 104,430 um2 | floorplan of runs 010 to 013 |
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
- The bank: routed, GDS, and a full `signoff run` that says SIGNOFF PASS (run 011, 27 checks,
  setup +7.0 ps and hold +3.6 ps over all modes and corners, IR drop 0.30%, 32.0 mW).
- The top's global route: CUGR left M2 unused until M1 joined its layer range nearly closed
  (`flow/tpf/grt_layers.tcl`); with that and smaller reserves on M5 to M7 the overflow fell from
  547,167 to 24,649 (runs 010, 012). `make congestion-tpf` gives a table and a picture by layer.
- The top's cells spread over the band at a placement density of 0.3 (run 013): the crossbar's
  gates no longer pack the mouth of the south channel at 95 to 99%, and the global route's
  overflow falls to 2,008 with the tree. The detailed route now converges (see Open).
- The top's clock trunk of the plan, up the channel to the band's centre with its branches
  balanced on the built tree (`flow/tpf/clock_trunk.tcl`, run 013): 508 to 575 ps of insertion
  at SS (mean 528, skew 67 ps) and 296 to 356 ps at FF (skew 60 ps), within both caps, with the
  bank pins 266 ps ahead of the mean at SS against the bank's own 252 ps.
- The four-state reset simulation also runs on the gate-level netlists of both levels
  (`make reset-xsim-netlist`, with two failing cases in `make reset-xsim-netlist-fault`). It
  passed on the top after its clock tree with the routed bank; the routed top is still to come.
- Own checks written, each with a failing case: scan chain map and shift simulation
  (`make scan-map scan-sim`, all 25 chains shift on the placed netlists), flat timing and clock
  tree across the levels (`make flat-timing clock-tree`), SLVT share, utilisation and BIST
  signals (`make design-checks`). They run on the routed top once it exists.

Open:
- Top routing: the detailed route of run 013 converges (35,444, 10,278, 8,522 and 3,009
  violations after its first four passes) but slowly after that (2,316, 2,022, 1,884), and we
  stopped it in its eighth pass, so the top has no routed database, GDS, full `signoff run`, flat
  timing, IR drop or power yet. 1,557 of pass 5's 2,022 violations sit where the channel between
  the south banks meets the band, and 255 are M6 shorts in the channel, which the plan draws
  plain but placement filled with cells; the next run keeps the channels free of cells. The die outline goal (110,384 um2, `signoff/tpf.toml`) is set; the die measures
  104,430 um2.
- The top's clock tree misses the plan's targets, though not the caps: 528 ps of mean insertion
  and 67 ps of skew at SS (run 013) against 450 ps and 60 ps planned. The strip's branch leaves
  the trunk at its foot and is delayed by 273 ps of buffers to meet the others, and the tree's
  hold repair adds 8,393 buffers, most of them on scan paths.
- Setup after the tree is -107.9 ps at SS on placement wires (run 013, TNS -1,776 ps), outside
  the target: the four event ports' ready registers (-92 to -108 ps), whose input buffers sat up
  to about 120 um from their pins, and the L2 link's registers (-22 to -50 ps). Putting the input
  buffers back beside their pins (commit edfbf38, taken out again until run 013's route is
  through) brings the placed setup from -46.1 to -12.0 ps on a trial placement.
- The cell count of the top (44,742) is over the specification's ceiling of 36,000 (`size`), with
  the function as specified: the residency table (20,572 cells) and the crossbar (9,688) dominate.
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
`make timing-tpf`, `make congestion-tpf`, `make reset-xsim-netlist` (the reset simulation on the
gate-level netlists), `make model`. Each stage saves a database under `build/`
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
