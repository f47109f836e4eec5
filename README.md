# Jota-TPF

Jota-TPF is the treelet node prefetcher of one GPU ray-tracing core. It counts the rays that queue
on each treelet (a 2 KB BVH subtree of 32 lines), fetches a popular treelet from L2 into one of 32
slots, and serves node reads to four traversal units from four node-buffer banks. It is built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: the top `tpf` (counter table, residency table,
crossbar, fetch, MBIST and register port) and the hardened bank `tpf_bank` (per-port queues and four
256x128 SRAMs), placed four times as `u_bank0` to `u_bank3`.

![Routed bank](doc/images/tpf_bank_routed.png)

*The routed bank (run 008): the SRAM row in mirrored pairs along the south edge, pins on the north
edge. The routed top of run 015 is in `doc/images/tpf_routed_run015.png` (M2 blue, M3 red, M4
green, M5 orange, M6 cyan, M7 magenta, from `scripts/gds_image.py`): the band in the middle, M7
over the south banks carrying the band's wires down to the strip, and the plain channels between
the banks.*

## Status

The first full pass has reached sign-off at both levels. The bank is routed, streamed to GDS and
signed off: its full `signoff run` says SIGNOFF PASS (run 011, repeated unchanged on this
machine). The top is routed and streamed to GDS for the first time (run 015, at commit b10b9a0,
finish stage at the commit after it): with the channels between the banks kept plain, as the
plan draws them, the global route overflows by 172 and the detailed route ends with 3
violations after 12 passes (47 minutes). Its first full `signoff run` in all three modes fails
on timing, slew and capacitance, IR drop and routing (23 checks pass, DRC and LVS among them),
with every miss listed in `signoff/pending`: the return nets from the crossbar in the band to the return registers in the
strip come out of the router far slower than placement estimated (setup -1.23 ns at SS), and the
flow does not yet time or repair anything after routing.
Each figure names the run or commit that made it (records in `runs/`); `make ci` passed on a
clean clone of commit b4cbe8c in 9 minutes on fourteen cores. Later commits touch only the README.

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
| top placed setup WNS, SS | within 5% of 1 ns | -14.0 ps (TNS -48 ps) | run 015, `flow/report_timing.tcl` |
| top global route overflow (CUGR), band 129.6 um | 0 | 172 with the tree | run 015 |
| top detailed route violations | 0 | 3 after 12 passes (M6 against `u_bank0`'s edge in the channel) | run 015 |
| top clock insertion / skew, SS | 450 ps planned, cap 590 / cap 100 ps | 511 to 569 / 58 ps | run 015, `flow/report_timing.tcl` on the tree |
| top clock insertion / skew, FF | cap 100 ps skew | 298 to 349 / 51 ps | run 015 |
| clock insertion / skew from `clk` over both levels, extracted, SS / FF | cap 590 / cap 100 ps | SS 490 to 627 / 136 ps (over both caps); FF 310 to 403 / 93 ps | run 015, `make clock-tree` |
| top setup / hold after the tree, placement wires | 0 | -36.1 ps SS (TNS -1,454 ps) / +16.2 ps FF | run 015 |
| top routed setup / hold, sign-off, func SS | 0 | -1,228.5 ps (952 endpoints) / -33.9 ps | run 015, `signoff run` |
| top routed setup / hold, sign-off, func FF | 0 | -839.5 ps / -32.6 ps | run 015, `signoff run` |
| flat timing of both levels, func SS / FF | 0 | setup -1,228.5 / -839.5 ps, hold -60.5 / -33.7 ps | run 015, `make flat-timing` |
| top full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 passed; slack, electrical, ir and routing fail (structure and crossings passed once their entries were written) | run 015, `make signoff-tpf` |
| top static IR drop | 2.5% | VSS 4.40%, VDD 3.17% | run 015, `signoff run` |
| top power, func, workload at 1 GHz | - | 179.05 mW, four banks at 32.02 mW each included | run 015, `signoff run` |
| top router violations, drc, lvs | 0 | 3, pass (217 of 1,085 windows), pass | run 015 |
| SLVT share of cells | at most 35% | 19.3% top, 23.5% bank | run 015, `make design-checks` |
| die area (goal `die_area_um2`) | 110,384 um2 from the plan's 54% bank utilisation | 302.8 x 344.9 um, 104,430 um2 | floorplan of runs 010 to 015 |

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
- The top's cells spread over the band at a placement density of 0.3 (run 013), and the channels
  between the banks plain, as the plan draws them (run 014, `flow/tpf/channels.tcl`): rows cut
  out of both channels and above the south channel's mouth, so that global placement leaves them
  empty. The overflow falls from 24,649 (run 012) to 2,008 (run 013) and 172 (run 015), and the
  detailed route from 95,807 violations after three passes (run 012) to 3 after twelve.
- The input buffers of the south and west pins stand beside their pins (run 014).
- The top's clock trunk of the plan, a wire up the plain channel to buffers in the band, with
  its branches balanced on the built tree (`flow/tpf/clock_trunk.tcl`): 511 to 569 ps of
  insertion at SS (mean 536, skew 58 ps) and 298 to 349 ps at FF (skew 51 ps) in run 015 on
  placement wires, within both caps and the plan's 60 ps of skew (on the routed wires see Open), with the bank pins 245 ps ahead of the mean at SS
  against the bank's own 252 ps.
- The top routed, streamed to GDS with the bank's layout, and through its first full `signoff
  run` in all three modes (run 015): lock, size, placement, design, equiv, rtl, bench, coverage,
  mutants, gatesim, grid, macros, lvs, parasitics, corners, power, clocks, constrained,
  exceptions and sdc pass; what fails is listed under Open and in `signoff/pending`.
- The own checks on the routed design (run 015): scan map and shift simulation of all 25 chains
  of both levels (`make scan-map scan-sim`, chains of 771 and 915 flops, 19,733 flops), the
  four-state reset simulation on both final netlists (`make reset-xsim-netlist`), SLVT share,
  utilisation and BIST signals (`make design-checks`), and flat timing of both levels in every
  mode at SS and FF (`make flat-timing`, table in the record). Each has its failing case.

Open:
- Top timing after routing (run 015, sign-off, func SS): setup -1.23 ns with 952 of 17,669
  endpoints missing. The crossbar's multiplexers in the band drive the return registers in the
  strip over nets that came out of the router at up to 137 fF: the worst, with its pins 173 um
  apart, is routed 732 um long, out to the die's east edge and down it on M7. The flow times
  nothing after routing: the incremental repair after the global route is off, since
  CUGR does not support it, and the ECO stage is not yet part of the flow. Hold misses by 34 ps
  on the L2 read data inputs (238 endpoints at FF), and `scan_out[23]` by 302 ps. Flat timing
  gives the same setup and a hold of -60.5 ps at SS across the levels. Shift mode at SS misses
  setup by 2.19 ns (flat).
- Electrical: 1,671 pins over the 320 ps slew limit at SS. `test_mode`, held by case analysis in
  every mode, is never buffered by repair (3.7 ns at the clock gates' SE pins); the rest are the
  long return nets, 39 of which are also over the capacitance limit.
- IR drop at the top: VSS 4.40% and VDD 3.17% against 2.5%, worst inside `u_bank0` and
  `u_bank3`, which take their supply from the top's M7 straps.
- Routing: 3 M6 spacing faults of two nets against `u_bank0`'s edge in the south channel.
- The channels measure 12.004 um once the banks sit on the tracks, over the plan's 12 um, so the
  floorplan check on the routed top (`make check-routed`) fails.
- `l2_arready` misses setup by 36 ps after the tree: with the north channel plain, the L2
  handshake pins' input buffers stand about 100 um away in the band.
- The clock tree on the routed wires misses both caps at SS (`make clock-tree`, run 015): 490 to
  627 ps from `clk` to every flop and SRAM pin of both levels, 136 ps of skew; the top's own flops
  alone spread from 533 to 627 ps, against 511 to 569 ps estimated on the M5 wire model. At FF it
  passes (310 to 403 ps, 93 ps). The tree's mean insertion on placement wires is 536 ps against
  the plan's 450 ps: the strip's branch is delayed by 238 ps of buffers, and the whole tree by
  60 ps so that the bank pins can lead.
- The cell count of the top (44,742 at synthesis) is over the specification's planned 36,000;
  sign-off's size check allows 1.5 times the plan and passes, so its pending row is gone.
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
  of the flow. On the routed top (run 015), with the flow's own global-route settings, it repairs
  hold to +20 ps and setup from 758 to 54 failing endpoints, but not the worst path (-1,022 ps,
  a 732 um detour), and its detailed route of 3,061 nets was stopped unfinished.
- RTL freeze is not declared: the routed top's timing may yet call for RTL changes (the L2
  handshake, the return path to the strip).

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
gate-level netlists), `make model`, and `scripts/gds_image.py GDS PNG` (a picture of a routed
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
