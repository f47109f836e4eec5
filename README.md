# Jota-TPF

Jota-TPF is the treelet node prefetcher of one GPU ray-tracing core. It counts the rays that queue
on each treelet (a 2 KB BVH subtree of 32 lines), fetches a popular treelet from L2 into one of 32
slots, and serves node reads to four traversal units from four node-buffer banks. It is built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the top `tpf` (counter table, residency table,
crossbar, fetch, MBIST and register port) and the hardened bank `tpf_bank` (per-port queues and four
256x128 SRAMs), placed four times as `u_bank0` to `u_bank3`.

![Routed bank](doc/images/tpf_bank_routed.png)

*The routed bank (run 008): the SRAM row in mirrored pairs along the south edge, pins on the north
edge. The routed top of run 016 is in `doc/images/tpf_routed_run016.png` (M2 blue, M3 red, M4
green, M5 orange, M6 cyan, M7 magenta, from `scripts/gds_image.py`): the band in the middle, M7
over the south banks carrying the band's wires down to the strip, and the plain channels between
the banks.*

## Status

The first full pass is complete at both levels, and the RTL is frozen. The bank is routed,
streamed to GDS and signed off (SIGNOFF PASS, run 011). The top's second routed run (run 016,
flow at commit 7495b79, implementation SDC at d9f3fb0) routes clean: the detailed router ends
with no violation after 8 passes. Its full `signoff run` in all three modes passes 22 checks;
hold in func and mbist and setup in shift now pass, and the IR drop is 1.85% against 2.5%. It fails on setup
at SS (-248 ps, 207 endpoints) and TT (-79 ps), slew and capacitance on band nets that the global
router still detours, 56 DRC markers of M7's largest width (the widened M7 supply straps), and
the clock slew of one leaf net at TT. Every miss is listed in `signoff/pending` with its cause.
Run 017 (flow at 361718d: long nets buffered at placement, the bank pins led by 172 ps from run 016's extraction, bounded tree clusters, scan output buffers at their pins, the split M7 straps) reached the global route, placed at -13.0 ps, and was stopped in its detailed route; its figures are in `runs/017-top-long-nets.rst`, and the routed figures below are still run 016's. The ECO stage is not yet part of the flow. Each figure names the run or commit that made it (records in `runs/`). `make ci` passed on a
clean clone of commit de9e069 in 9 minutes on fourteen cores; later commits touch only the README.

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
| top placed setup WNS, SS | within 5% of 1 ns | -19.4 ps (TNS -68 ps) | run 016, `flow/report_timing.tcl` |
| top global route overflow (CUGR), band 129.6 um | 0 | 260 with the tree and the hold repair on the global route | run 016 |
| top detailed route violations | 0 | 0 after 8 passes (69 minutes, 14 threads) | run 016 |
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

Closed at this commit:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`),
  integration notes and the model checking record.
- Slot protocol model-checked in Murphi (`make model`, not in CI): four runs pass, three
  counterexamples became design rules.
- RTL of both levels at full size. The cones that missed the top's placed timing are cut (victim
  from registered counts, fill bank from a decoded beat ID), `evt_ready` no longer follows the
  reset pin in scan, and the L2 beat data has no clock gate.
- Testbench with reference model, twelve runs, all passing, every mutant of the draw caught, and
  coverage in CI. Every return of every run is held to the round-robin matcher's wait bound
  (`doc/interface.rst`, Latency), and the bound fails on the RTL with the matcher's hold removed. The four-state reset simulation runs in Icarus (`make reset-xsim`) and rejects
  its two failing cases.
- Both levels placed on their designed floorplans with scan chains and clock gates, placed timing
  within the target at both levels (bank run 003, top run 010).
- The bank: routed, GDS, and a full `signoff run` that says SIGNOFF PASS (run 011, 27 checks,
  setup +7.0 ps and hold +3.6 ps over all modes and corners, IR drop 0.30%, 32.0 mW).
- The top's global route: CUGR left M2 unused until M1 joined its layer range nearly closed
  (`flow/tpf/grt_layers.tcl`); with that and smaller reserves on M5 to M7 the overflow fell from
  547,167 to 24,649 (runs 010, 012). `make congestion-tpf` gives a table and a picture by layer.
- The top's cells spread over the band at a placement density of 0.3 (run 013), and the channels
  between the banks plain, as the plan draws them (run 014, `flow/tpf/channels.tcl`): rows cut
  out of both channels and above the south channel's mouth, so that global placement leaves them
  empty. The overflow falls from 24,649 (run 012) to 2,008 (run 013) and 172 (run 015), and the
  detailed route from 95,807 violations after three passes (run 012) to 3 after twelve.
- The input buffers of the south and west pins stand beside their pins (run 014).
- The top's clock trunk of the plan, a wire up the plain channel to buffers in the band, with
  its branches balanced on the built tree (`flow/tpf/clock_trunk.tcl`), now on the platform's
  clock wire resistance, which the extracted tree of run 015 showed to be the right one: 510.5 to
  577.6 ps of insertion at SS (skew 67 ps) and 304 to 398 ps at FF (skew 93 ps) in run 016 on
  placement wires, with the bank pins 241 ps ahead of the mean at SS.
- The top routed clean (run 016): the nets between the band and the strip take the guides of a
  global route of their own (`flow/tpf/strip_guides.tcl`), since CUGR routed with the band's nets
  sent them around the banks (run 015's worst, pins 173 um apart, was 732 um long); hold is
  repaired on the global route (`flow/tpf/grt_repair.tcl`); the detailed route ends with no
  violation after 8 passes. Sign-off setup at SS went from -1,229 ps (952 endpoints) to -248 ps
  (207), and hold in func and mbist from -34 ps to +7.6 ps.
- `scan_en` and `test_mode` each drive a balanced buffer tree (`flow/tpf/test_controls.tcl`);
  shift setup went from -2.2 ns to +784 ps at SS (run 016).
- IR drop at the top: the M8/M9 mesh at the deck's largest width, 2 um straps every 6.25 um, and
  the bump sources as the plan states them, every strap of a pad's net under the pad: VSS 1.85%,
  VDD 1.49% against 2.5% (run 016).
- The channels measure 11.968 um (run 016, `make check-routed` passes); `l2_arready` to the AR
  address has +24.6 ps at SS on the routed top (run 016, sign-off extraction).
- The own checks on the routed design (run 016): scan map and shift simulation of all 25 chains
  of both levels (`make scan-map scan-sim`, 19,733 flops), the four-state reset simulation on both
  final netlists (`make reset-xsim-netlist`), SLVT share, utilisation and BIST signals (`make
  design-checks`), floorplan rules on both routed databases (`make check-routed`), flat timing of
  both levels in every mode at SS and FF and the clock tree over both levels (`make flat-timing
  clock-tree`, tables in the record). Each has its failing case, and the agreed-insertion port
  checks have two more (`make clock-tree-port-fault flat-timing-port-fault`).
- Hand-off views through make (`make handoff`): GDS, netlist, abstract LEF, Liberty per corner
  (one session a corner, timed on sign-off's extraction), SPEF per corner and SDC per mode of
  each level, under `build/handoff/`, with each level's final database, the macro map of the 20
  macros and the port budgets by interface, read back against the databases and the applied SDC
  (`make handoff-maps`, failing case `make handoff-maps-fault`; passes on run 016's layout).
- BIST test (`bist`) with a stuck cell in each of the 20 macros, the macro number and row checked
  in BIST_STATUS; own checks of the test-mux depth at the SRAM pins (`make test-mux`) and the IR
  drop summed over both levels (`make ir-sum`: VDD 1.71%, VSS 2.15% of 3%, run 016 and run 011),
  each with its failing case.
- RTL freeze, declared at commit 20edb1d. The last RTL change was a comment in the matcher; the
  routed top's misses (run 016) are all of placement, routing and the power grid, and none calls
  for an RTL change. From here an RTL change needs a reason from a report, a review or a failing
  test, stated in its commit.

Open:
- Top setup after routing (run 016, sign-off): -248 ps at SS and -79 ps at TT in func and mbist
  (207 and 23 endpoints). The strip nets are straight now; the worst path is the band part before
  them, a bank's return bit fanned out along the band's bottom to the four port multiplexers
  (five pins 154 um apart, routed at 76 fF, 0.56 ns of wire). It is one of the band nets that
  CUGR still detours (915 on run 015's tree), and nothing is repaired after the detailed route.
  `scan_out[21]` misses its output budget by 37 ps at SS. Shift hold misses by 1 to 8 ps on
  `reg_rst_n` into its synchroniser, which the shift mode times as an ordinary input.
- Electrical (run 016): 1,277 pins over the 320 ps slew limit at SS, 623 of them in the crossbar
  and 182 on the fill bus, the same detoured band nets (up to 1.34 ns), and 22 over the
  capacitance limit (the fill bus to the four banks, up to 125 fF).
- DRC (run 016): 56 markers of M7.W.2, M7 wider than 640 nm: the M7 supply straps were widened
  to 1.2 um for the IR drop. The flow now draws the same metal as two straps of 0.544 um every
  5.4 um (commit 265a040), run through the floorplan stage only (grid, pins and bump sources);
  the layout and figures of run 016 are from the 1.2 um straps.
- Clock tree over both levels, extracted (run 016, `make clock-tree`): 563 ps of insertion at SS,
  within the cap, but 147 ps of skew against 100: the banks' flops (445 to 483 ps) lead the top's
  (497 to 563 ps), since the bank pins are led by run 011's 252 ps of bank insertion and the
  extracted bank's own tree is shorter. At FF the tree passes (352 ps, 82 ps).
- Flat timing over both levels (run 016): setup -393 ps at SS, worse than the top alone, on the
  fill bus into a bank (a detoured 5-pin net of 125 fF, 968 ps of wire); hold met in func and
  -1.5 ps in shift (`reg_rst_n`). Counted from the agreed insertion, the traversal and L2 inputs
  miss setup at SS by up to 157 ps.
- Clock slew at TT (run 016): one leaf net of the fill register's gated branch gathers 16 flops
  along 150 um of the band (121.8 ps against 60 ps at three of them).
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
- The ECO stage (`scripts/eco.tcl`, `make eco-test`) is not a stage of the flow: on run 015's
  routed top it repaired hold and most setup endpoints, but its detailed route of 3,061 nets was
  stopped unfinished. It has not been run on run 016.
- Review finding S2 (the block balanced to the core spine's 540 ps): `make clock-tree` and `make
  flat-timing` hold the traversal and L2 ports to the agreed insertion on `clk`, and the register
  and test ports keep the SDC's budgets on the block's own mean arrival. The traversal and L2
  registers lie in the window, but their inputs miss setup at SS (run 016).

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
gate-level netlists), `make handoff` (the hand-off views of both levels), `make model`, and `scripts/gds_image.py GDS PNG` (a picture of a routed
GDS, M1 to M7, with a Python that has the `klayout` module). Each stage saves a database under `build/`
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
