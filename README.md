# Jota-TPF

Jota-TPF is the treelet node prefetcher of one GPU ray-tracing core. It counts the rays that queue
on each treelet (a 2 KB BVH subtree of 32 lines), fetches a popular treelet from L2 into one of 32
slots, and serves node reads to four traversal units from four node-buffer banks. It is built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the top `tpf` (counter table, residency table,
crossbar, fetch, MBIST and register port) and the hardened bank `tpf_bank` (per-port queues and four
256x128 SRAMs), placed four times as `u_bank0` to `u_bank3`.

![Routed top, run 016](doc/images/tpf_routed_run016.png)

*The routed top of run 016, 302.7 x 344.9 um, drawn by `make layout-picture` (`scripts/gds_image.py`
with M1 to M6 pale and M7 to M9 left out). Black outlines mark the die and the four banks, grey
boxes the SRAMs: four in each bank on its outer side, and the four counter SRAMs in the band. The
band between the banks holds the crossbar, counters, residency table and fetch, the strip along
the south edge holds the traversal ports' return registers, and the plain channels run between
the banks.*

## Status

**The design is not signed off.** The bank passes its full sign-off (SIGNOFF PASS, run 011). The
top does not: its latest signed-off layout is run 016 (SIGNOFF FAIL on setup at SS and TT, slew
and load on the band's detoured nets, 56 M7.W.2 markers, one clock leaf's slew at TT and the
clock skew over both levels), and run 017, which carries the fixes for those classes, routed
with a worse strip than run 016 (below). Every miss is listed in `signoff/pending` with its
cause. Each figure below names the run that made it (records in `runs/`) and the commit of its
flow. `make ci` passed on a clean clone of commit fc279f2 in 11 minutes on fourteen cores;
later commits touch only this README and a run record.

## Results

Run 016's flow is at commit 7495b79 (its implementation SDC at d9f3fb0), run 017's at 361718d,
and run 018's ECO stage at eb0eecc. Sign-off figures come from `signoff run`, the others from the
stage named.

| target | specification | measured | run |
|---|---|---|---|
| bytes returned per cycle | at least 256 | 256 | bench `workload` (`make ci-function`) |
| node latency, uncontended | at most 8 cycles | 6 | bench `workload` |
| fetch latency, slot free, contention included | at most 8 cycles | 5 | bench `workload` |
| bench runs passing | 12 of 12 | 12 of 12 | `make ci-function` |
| mutants caught, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20) | `signoff run --only lock,design,bench,mutants,coverage` at 20edb1d, and run 016 |
| RTL coverage, lines / branches | 90% / 90% | 99.3% / 99.1% | same runs |
| bank cells at first synthesis | 22,000 planned | 14,662 (QUEUE_DEPTH 16) | run 003, unchanged at run 008 |
| top cells, own logic (banks as black boxes) | 18,000 estimated, 30,000 to 40,000 planned | 44,742, planned size corrected | `make tpf-synth` at 8bc84a8 (run 010) |
| bank placed setup WNS, SS, func and mbist | within 5% of 1 ns | +11.1 ps | run 003 |
| top placed setup WNS, SS, func and mbist | within 5% of 1 ns | -3.0 ps (TNS -21.2 ps) | run 010 |
| bank full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 011, `make signoff-tpf_bank` |
| bank routed setup / hold slack, all modes and corners | 0 | +7.0 ps / +3.6 ps | run 011, `signoff run` |
| bank static IR drop | 0.5% | 0.30% | run 011, `signoff run` |
| bank router violations, drc, lvs | 0 | 0, pass, pass | run 011 |
| top placed setup WNS, SS | within 5% of 1 ns | -19.4 ps (TNS -68 ps); -13.0 ps (TNS -43.8 ps) | run 016; run 017, `flow/report_timing.tcl` |
| top global route overflow (CUGR), band 129.6 um | 0 | 260 with the tree and the hold repair on the global route | run 016 |
| top detailed route violations | 0 | 0 after 8 passes (66 minutes, 14 threads); 16 after 12 passes (110 minutes) | run 016; run 017 |
| top routed setup WNS, func, SS / FF, ECO stage's extraction | 0 | -1,023.2 / -698.7 ps (strip nets detoured round the die) | run 017 |
| top after the ECO stage's repair rounds, func, SS / FF, placement estimates for changed nets | 0 | -54.0 / +98.3 ps, hold +37.6 / +20.0 ps, 504 slew misses; its detailed route stopped in pass 3 (DRT-1231) | run 018 |
| top clock insertion / skew, SS | 450 ps planned, cap 590 / cap 100 ps | 510.5 to 577.6 / 67.0 ps (platform clock wire model) | run 016, `flow/report_timing.tcl` on the tree |
| top clock insertion / skew, FF | cap 100 ps skew | 304.1 to 397.6 / 93.4 ps | run 016 |
| clock insertion / skew from `clk` over both levels, extracted, SS / FF | cap 590 / cap 100 ps | SS 415.8 to 563.0 / 147.1 ps (skew over the cap: the banks' flops at 445 to 483 ps lead the top's at 497 to 563 ps); FF 270.0 to 352.1 / 82.1 ps | run 016, `make clock-tree` |
| top setup / hold after the tree, placement wires | 0 | -9.2 ps SS (TNS -159 ps) / -44.3 ps FF, then hold repaired on the global route | run 016 |
| top routed setup / hold, sign-off, func and mbist, SS | 0 | -248.4 ps (207 endpoints, TNS -9.29 ns) / +29.3 ps | run 016, `signoff run` |
| top routed setup / hold, sign-off, func and mbist, TT / FF | 0 | -78.9 / +19.8 ps; +5.2 / +7.6 ps | run 016, `signoff run` |
| top routed setup / hold, sign-off, shift, SS / FF | 0 | +783.9 / -1.4 ps; +888.7 / -7.5 ps (`reg_rst_n`) | run 016, `signoff run` |
| flat timing of both levels, func SS / FF, setup and hold, port budgets as in the SDC | 0 | -393.0 / +15.9 ps; -85.0 / +3.6 ps (shift: +783.9 / -1.5 ps at SS) | run 016, `make flat-timing` |
| traversal and L2 ports from the agreed insertion, func SS / FF, setup and hold | 0 | -156.6 / +28.5 ps; +34.4 / +18.2 ps | run 016, `make flat-timing` |
| top full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 22 passed; drc, clocks and levels fail, slack and electrical open, ir and routing passed under stale pending rows | run 016, `make signoff-tpf` |
| top static IR drop | 2.5% | VSS 1.85%, VDD 1.49% | run 016, `signoff run` |
| top power, func, workload at 1 GHz | - | 178.29 mW, four banks at 32.02 mW each included | run 016, `signoff run` |
| top router violations, drc, lvs | 0 | 0, FAIL (56 M7.W.2 markers in 217 of 1,085 windows), pass | run 016 |
| SLVT share of cells | at most 35% | 19.1% top, 23.5% bank | run 016, `make design-checks` |
| die area (goal `die_area_um2`) | 110,384 um2 from the plan's 54% bank utilisation | 302.742 x 344.908 um, 104,418 um2 | floorplan of run 016 |


## Closed and open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`),
  integration notes (`doc/integration.rst`) and the model checking record. The slot protocol is
  model-checked in Murphi (`make model`, not in CI).
- RTL of both levels at full size, frozen at commit 20edb1d. Since then an RTL change needs a
  reason from a report, a review or a failing test, stated in its commit.
- Testbench with reference model, twelve runs, all passing, every mutant of the draw caught, and
  coverage in CI. The BIST test injects a stuck cell into each of the 20 macros in turn and
  checks the macro number and row in BIST_STATUS, on the RTL in CI and on both levels' final
  netlists through sign-off's gate simulation. The four-state reset simulation runs in Icarus
  (`make reset-xsim`) with its two failing cases.
- The bank: routed, GDS, and a full `signoff run` that says SIGNOFF PASS (run 011, 27 checks,
  setup +7.0 ps and hold +3.6 ps over all modes and corners, IR drop 0.30%).
- The top's floorplan: banks at the corners, the band and the strip, plain channels (run 014),
  CUGR's layer range with M1 nearly closed (runs 010, 012), the clock trunk of the plan up the
  south channel (run 015), the strip nets on guides of their own (run 016), test control trees
  (run 016) and the M8/M9 mesh with the bump sources as the plan states them (IR 1.85% at the
  top, run 016).
- Own checks for what `signoff` does not measure, each seen to fail on a bad input: flat timing
  of both levels and the clock tree over both levels with the agreed-insertion port checks (`make
  flat-timing clock-tree`), scan map and shift simulation of all 25 chains (`make scan-map
  scan-sim`), the reset simulation on the netlists, SLVT share, utilisation and BIST signals
  (`make design-checks`), floorplan and scan rules on the routed databases (`make check-routed`),
  the test-mux depth at the SRAM pins (`make test-mux`), the IR drop summed over both levels
  (`make ir-sum`), and the structure behind the false path from the scan inputs in func and
  mbist (`make scan-entry`).
- Hand-off views through `make handoff` (see below), with the macro map and the port budgets read
  back against the databases and the applied SDC (`make handoff-maps`).

Open (the top, issue classes of `signoff/pending`):
- **Top setup and electrical.** Run 016 (sign-off): -248 ps at SS and -79 ps at TT in func and
  mbist, 1,277 pins over the 320 ps slew limit and 22 over the load limit, all on band nets that
  CUGR detours (a bank's return bit fanned out to the four port multiplexers, the fill bus).
  Run 017 buffered long nets at placement (-13.0 ps placed, run 016 -19.4 ps), but its strip
  nets' own global route then detoured 162 of them round the die's edge (run 016: 8), and the
  routed layout times at -1,023 ps at SS on the ECO stage's extraction. The cause is being
  narrowed down in the strip (`runs/017-top-long-nets.rst`).
- **ECO stage** (`scripts/eco.tcl`, `make tpf-eco`, part of `make signoff` for the top; run 018
  on run 017's layout). Its repair rounds in func, mbist and shift work: -1,023 to -54 ps at SS
  in func on placement estimates for the changed nets, hold repaired in every mode, 624 cells
  added. Its detailed route of the 2,083 changed nets stopped in its third pass on a pin with no
  access point (DRT-1231) on a net that kept its wires but not its guides, so `make signoff`
  stops at this stage on the top until that is mended. The route costs about as much as a full
  one (passes of 23 and 20 minutes).
- **Timing correlation.** Extraction in the flow took the kit's vias as shorts (the tech LEF gives
  the cuts no resistance); the ECO stage now sets the platform's via resistances, as sign-off's
  extraction does. The flow's own final report still extracts without them.
- **DRC** (run 016): 56 markers of M7.W.2 from 1.2 um M7 straps. Run 017 draws two 0.544 um
  straps every 5.4 um (commit 265a040) and routes with them; no DRC has been run on it.
- **Clocks.** Skew over both levels, extracted (run 016, `make clock-tree`): 147 ps at SS against
  100 ps, the banks' flops (445 to 483 ps) ahead of the top's (497 to 563 ps); run 017 leads the
  bank pins by 172 ps instead of 252 ps, not yet measured on an extraction. Clock slew at TT on
  the fill register's leaf (121.8 ps against 60 ps, run 016); run 017 bounds the tree's clusters
  to 15 sinks and 40 um.
- **Flat timing and the agreed insertion** (run 016): setup -393 ps at SS over both levels on the
  fill bus into a bank; counted from the agreed insertion, the traversal and L2 inputs miss setup
  at SS by up to 157 ps (review finding S2). Hold met in func; -1.5 ps in shift on `reg_rst_n`.
- **Shift and test pins** (run 016): shift hold -1.4 ps (SS) and -7.5 ps (FF) on `reg_rst_n`;
  the ECO stage's shift round repairs hold in shift (+28.5 / +6.6 ps on run 017's estimates).
  `scan_out[21]` missed its budget by 37 ps at SS; run 017 buffers it at its pin.
- **One clean `make signoff`** from an empty build folder has not been run since the ECO stage
  joined the flow, and release 1.0 is not made.
- The cell count of the top (44,734 at synthesis) is over the specification's planned 36,000;
  sign-off's size check allows 1.5 times the plan and passes.
- One matcher mutant outside the current draw (the priority held one cycle longer on a fill of
  bank 0) survives the bench; it holds only in cycles with a fill write, which the wait bound
  allows for, so it can never exceed it (`tb/KNOWN_ISSUES.md`).
- The bank's SRAM row sits against the vertical channel, not at the die's outer corners as the
  plan drew it, which keeps the 512-bit fill and return buses short to the crossbar. The bank's
  pins are on M3 alone, since a mirrored bank cannot have both M3 and M5 on the top's tracks.
- The configuration registers load through enable muxes rather than clock gates.
- The slot protocol models leave out the counter pipeline's hold register, the second AR entry,
  the update stage one cycle after the lookup and the victim chosen a cycle ahead.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only
lock,design,bench,mutants,coverage` at the top and `--only lock,design,bench` at the bank, the
four-state reset simulation in Icarus with its two failing cases, the bank's flow through global
placement with the floorplan check and its failing case, and `signoff run --early` on the placed
bank and the synthesised top.

`make signoff` builds both levels to GDS, the top through its ECO stage, runs a full `signoff
run` of the bank and then of the top in every mode and corner, writes the hand-off views and the
layout picture, and runs the own checks listed above. Stage targets are `make tpf_bank-place`
(and `-synth`, `-floorplan`, `-cts`, `-route`, `-final`, the same for `tpf`, and `tpf-eco`).
Each stage saves a database under `build/` and is redone only when the content of its inputs
changes. Other targets: `make timing-tpf`, `make congestion-tpf`, `make reset-xsim-netlist`,
`make eco-test BLOCK=LEVEL` (the ECO stage on a copy of a routed level), `make layout-picture`
and `make model`.

## Hand-off views

`make handoff` writes, under `build/handoff/LEVEL` for both levels and from the final run: GDS,
the final OpenROAD database, netlist, abstract LEF, Liberty for SS, TT and FF (each written in a
session of its own), SPEF for each corner from sign-off's extraction, and a standalone SDC for
each mode (`func`, `mbist`, `shift`). Beside them it writes the macro map of the 20 macros (BIST
number, instance, level, master, place, orientation and clock pin), the port budgets of both
levels by interface as a table and SDC fragments, and the scan chain map (`make scan-map`).
`make handoff-maps` reads the maps and budgets back against the databases and the applied SDC.
"Jota-TPF integration notes" (`doc/integration.rst`) says what chip integration provides and
receives. Timing through the SRAMs rests on their typical-only views derated by 10%, so those
figures are estimates.

## Tools needed

The `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off. Besides it:
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, Python 3, a Python with the `klayout` module for the layout picture
(`$PYTHON_EXE`), and Rumur for `make model`. `signoff` does not trace scan chains or time the two
levels together, so the own checks stand in for those.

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
