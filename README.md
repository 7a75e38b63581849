# Burzil-LZC

Burzil-LZC compresses and expands 4 KB memory pages in the LZVN format for the swap
accelerator of a phone application processor. It is built in ASAP7 for 1.1 GHz as one top
level, `lzc_top`, which holds four copies of a hardened lane partition, `lzc_lane`, four
256x256 staging SRAMs and the logic that moves pages between a 256-bit AXI4 NoC port and the
lanes. Each lane compresses or expands one page at a time with ten 128x64 register-file
macros. Software queues descriptors and collects completions over a 32-bit AXI4-Lite port.

![lzc_top after routing](runs/lzc_top_routed.png)

The picture shows the routed `lzc_top` of the rebuild on b7445ed (M1 to M7 from its GDS,
with the M8 and M9 power straps left out, `runs/rebuild.rst`): the four lanes along the
south edge, the four staging SRAMs and the top's logic north of them. The lane is pictured
in `runs/lzc_lane_routed.png`.

**Status: both levels are rebuilt from the RTL with both page-time fixes; the lane
reaches SIGNOFF OPEN on mutants only, and the top's routed netlist has a functional
fault.** The lane and then the top were built in a clean clone of b7445ed
(`runs/rebuild.rst`). The lane met timing after routing (+1.35 ps setup at SS, +4.98 ps
hold at FF) and its whole sign-off run passed 27 checks with only `mutants` open
(`runs/lane_signoff.txt`). The top's tree now takes 1,276 hold buffers, but the routed top
misses setup by 25.2 ps and hold by 1.3 ps on the core reset input, and sign-off's
equivalence and gate-level simulation show that NoC read data bits 17, 188 and 251 are
wired wrongly in its final netlist (cause not found). The bench judges every page and
passes 12 of 12 in both revisions (every expand page within 544 cycles, every compress page
within 2,099). The late change's function is in `eco/` with the model option and the
bench's ECO revision (`runs/eco_function.rst`); its layout stage is not written.
The pictures are of the rebuilt products. Each figure below names the commit or run
that made it.

## RTL freeze

The RTL is frozen at commit 2ea7824 (2026-12-21). After it, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. The last change
registers every NoC input before the NoC engines use it, as the plan's timing budget asks
(`runs/top_route.rst`). Figures of the frozen design:

| figure | frozen RTL | run |
|---|---|---|
| bench runs | 12 of 12 pass | `tests/run_bench.sh`, CI on 2ea7824 |
| compress, expand, 3-byte stream (cycles a page) | 2,164, 564, 701 | bench `+test=workload`, `+test=short_matches` |
| coverage, top (lines, branches) | 99.60%, 98.56% | `runs/coverage.rst` |
| coverage, lane (lines, branches) | 99.41%, 97.88% | `runs/coverage.rst` (lane RTL unchanged since 32b66c0) |
| mutants, top and lane | 24 and 27 of 30, control 16 and 18 of 20 | `signoff run --only lock,design,bench,mutants` with the bench of 4896cb3, `runs/mutants.rst` (the lane's draw after 88320fa: 26 of 30) |
| top's cells and flops after synthesis | 39,039 and 12,322 | `runs/top_route.rst` |
| lane's cells after synthesis | 77,411 | `runs/lane_clock_route.rst` |

Changes after the freeze, each with the report that called for it:

| commit | change | reason |
|---|---|---|
| 88320fa | the boundary decoder holds its two copies of the pointer's word bits in codes of their own (inverted, one-hot) | the routed lane's setup report: all 7 failing endpoints start at `pointer[3]`, because synthesis had merged both copies into it (`runs/lane_rebuild.rst`) |
| 38303da | the hash stream never waits for the match extender: a candidate is issued only when none was issued in the two pairs before, in the model and the RTL, and the extender gives a new candidate's first read priority | the crafted compress page of 2,215 cycles (bench `+test=crafted`), since a stream that waits on a full candidate queue has no bound (`runs/compress_issue.rst`) |
| 927e22f, 3cf2395, 9501d0f | the boundary decoder keeps a literal opcode of up to 15 literals in its group, streams long runs, holds seven input words and writes up to three pieces a group; the copy executor starts each read at its piece's first match byte and fills writes across groups | the bench's record and sweep pages, up to 1,028 cycles against 580 (review findings R13 and R14, `runs/expand_rate.rst`); 9501d0f fixes a false decode error that the expand unit bench showed |
| e805963 to 8fe2011 (merged in 81bda48) | area cuts of the expand path that keep its function: rotated piece bytes, a match flag, one piece per window byte in the executor, literal bytes a cycle late from the queue, a 3-bit second-opcode offset, range checks in one stage | the expand-rate change filled 52.0% of the fixed lane core against 50% (`scripts/outline.py --fixed`, `runs/lane_area.rst`) |

## Targets and results

Bench figures come from the twelve runs of the top-level bench on the RTL with both
page-time fixes. Layout and sign-off rows of the lane and the top's timing and sign-off come from the rebuild
on b7445ed (`runs/rebuild.rst`); the other layout rows and the own checks below are still
those of the first full pass. Timing
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, hold at the fast corner (FF), each from the run named in the last column.
`runs/runs.rst` lists every run with its commit.

| target | specification | measured | run |
|---|---|---|---|
| compress time a page, longest over every page this encoder writes at full rate | under 2,200 cycles | 2,099 (`FIGURE compress_page_cycles`), every page within 2,048 pairs plus 104 | bench `+test=workload` on 81bda48 |
| expand time a page, longest over every page this encoder writes at full rate | under 580 cycles | 544 (`FIGURE expand_page_cycles`), every page within its records' pace plus 32 | bench `+test=workload` on 81bda48 |
| expand time of short-record pages and the record sweep (673 pages) | under 580 cycles and each page's bound | 530 on each record page (1,010 before), at most 544 on the sweep (1,028 before) | `tests/expand_sweep.sh` and bench `+test=workload` on 81bda48 |
| compress time, crafted pages of two byte values | under 2,200 cycles and 2,152 (bound) | 2,099 (2,215 before) | bench `+test=crafted` on 81bda48 |
| 3-byte-match stream (another encoder's, listed) | no target | 700 cycles | bench `+test=short_matches` on 81bda48 |
| bench runs | all pass | 12 of 12 | bench on 81bda48 |
| line and branch coverage | 90% each | top 99.60% and 98.56%, lane 99.41% and 97.88% | `runs/coverage.rst` |
| mutants caught, all modules | 26 of 30 | **missed**: lane 25 (mutant 24 proved equal by `tests/formal/equal.sh`, 1 more by sign-off), top 24 (mutant 0 proved equal by `tests/formal/prove.sh`, 7 more by sign-off) | `signoff run --only design,bench,mutants` with the lane-test and top-test benches (both now in 571ed67), `runs/mutants_lane.rst`, `runs/mutants_top.rst` |
| mutants caught, control logic | 14 of 20 | top 16, lane 18 | `runs/mutants.rst` |
| cells a lane | about 26,000 (estimate), 80,000 planned | 81,735 after synthesis with both fixes (77,625 and 76,614 routed in the first pass) | `runs/lane_area.rst`, `runs/lane_signoff.txt` |
| top's own cells | about 16,000 (estimate) | 39,039 after synthesis, 57,024 standard cells routed | `runs/top_route.rst`, `scripts/check_targets.sh` on the top of `runs/top_relane.rst` |
| lane outline and utilisation | 1:2, at most 50%, die at most 25,400 um2 | fixed die 112.644 x 225.180 um (25,365 um2, 1:2), 49.9% of the core by the netlist of both fixes (53.0% routed in the first pass) | `scripts/outline.py --fixed`, `runs/lane_area.rst` |
| top outline and utilisation | 1:1 to 1.2:1, at most 54%, die at most 223,500 um2 | fixed die 502.740 x 444.420 um (223,429 um2, 1.13:1), 52.9% with the first pass's lane and about 54.0% with the new lane outline (55.0% routed in the first pass) | `scripts/outline.py --fixed` |
| lane timing, routed and extracted | setup and hold met | +1.35 ps setup at SS after 3 threshold-voltage swaps, +4.98 ps hold at FF | `runs/rebuild.rst` (b7445ed) |
| lane routing | no DRC or antenna violation | 0 router and 0 antenna violations (33 min at 12 threads); sign-off's DRC, LVS and routing checks pass | `runs/lane_rebuild.rst`, `runs/lane_signoff.txt` |
| lane IR drop | at most 0.6% a rail inside the lane | passes (static, supplies at the lane's M6 pins) | `runs/lane_route.rst` |
| lane sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks pass, `mutants` open | `runs/lane_signoff.txt` (clean clone of b7445ed) |
| top timing, routed and extracted | setup and hold met | **missed**: -25.2 ps setup at SS and -1.3 ps hold at FF, one endpoint each, both on `rst_core_n`; 1,276 hold buffers | `runs/rebuild.rst` (b7445ed) |
| top routing | no DRC or antenna violation | 0 router and 0 antenna violations after the route (56 min at 10 threads) and after the ECO's reroute (55 min) | `runs/top_relane.rst` |
| top sign-off | SIGNOFF PASS | **not signed off**: the whole run on b7445ed is still going; equiv (9 registers on NoC data bits 17, 188, 251), gatesim of the final netlist, slack, electrical and rtl fail so far | `runs/rebuild.rst` |
| clock balance of lanes and top | the top's tree allows for the lanes' insertion | lanes' mean clock arrival +4.5 to +32.2 ps from the top's at FF, +21.3 to +38.6 ps at SS, in flat timing; every path across the lanes' edges meets setup and hold | `scripts/flat_timing.sh` on the top of 4915d3a, `runs/top_trim.rst` |
| SLVT share of cells | at most 32% | lane 0.4%, top 1.1% (both rebuilt) | `scripts/check_targets.sh` |
| channels between lanes | at most 10 um | 9.73 to 9.78 um | `scripts/check_targets.sh` on the top of `runs/top_relane.rst` |

## Own checks

The checks that `signoff` does not make ran one by one with the commands of
`scripts/signoff_all.sh`, and again through `make signoff` on a clean checkout of 632f6b4
with the same results (`runs/make_signoff.rst`). The lane's rows come from the rebuilt
lane (final products of 5ddd8b2, `runs/lane_rebuild.rst`), the top's from the top rebuilt
around it with the clock trim of 4915d3a (`runs/top_trim.rst`).

| check | result |
|---|---|
| scan shift simulation, lane | 4 of 4 chains pass (2,293 to 2,294 flops a chain) on the rebuilt lane's final netlist (77 s) |
| scan shift simulation, top | 24 of 24 chains pass on the final netlist of 4915d3a with its lanes (221 s) |
| four-state reset check | pass (local CI run on a clean clone of 4915d3a, 12 of 12 steps) |
| target checks, lane | 5 of 5 pass on the rebuilt lane: 53.0% utilisation, 0.500 aspect, 0.4% SLVT, pin sides and order; clock latency 321.8 to 347.3 ps at SS (25.5 ps skew) |
| target checks, top | 6 of 6 pass: 55.0% utilisation, 1.135 aspect, channels 9.73 to 9.78 um, 1.1% SLVT, pin sides and order |
| flat timing, SS func | setup +0.0 ps (the lane's own +0.026 ps), hold +19.5 ps; into and out of the lanes +148.9 and +159.6 ps setup, +39.2 and +70.5 ps hold |
| flat timing, SS shift | setup met, hold +22.0 ps; 10,527 register clock pins behind clock gates untimed (see Open items) |
| flat timing, FF func | setup +200.3 ps, hold +1.2 ps; into the lanes +6.4 ps hold (-4.8 ps before the command-branch trim), out of the lanes +34.6 ps |
| flat timing, FF shift | setup met, hold +4.5 ps |

Flat timing reads both levels' final netlists and extracted SPEF. Each net across a lane's
edge gets both halves of its parasitics, the top's read first, and the run fails if a
driver with loads is left without parasitics or reaches only part of them. Before that
order was fixed, the check gave those nets only the lane's half and read up to 33 ps too
little hold slack out of the lanes (`runs/top_route.rst`).

## Open items

- **Top netlist fault (rebuild of b7445ed).** Sign-off's equivalence check finds 9
  registers on NoC read data bits 17, 188 and 251 whose next state differs from the
  synthesised netlist, and the gate-level simulation of the final netlist fails every run,
  while the synthesised netlist passes. The cause is not found yet (`runs/rebuild.rst`).
- **Top reset timing.** The routed top misses setup by 25.2 ps (to
  `g_path[0].u_lane_port.busy`) and hold by 1.3 ps (to lane 0's `rst_core_n`), both from
  the `rst_core_n` input. Flat timing, scan shift and the target check have not been run on
  the rebuilt top.

- **Both levels to be rebuilt and signed off.** No level has been built from the RTL with
  both page-time fixes. A lane with the issue rule alone (ab691fd) was built from an empty
  build folder in the new outline (49.0% of the core) to routing: +0.16 ps setup placed,
  -0.99 ps setup and +10.0 ps hold at global route, no overflow, and 0 violations after
  detailed routing (`runs/runs.rst`). That lane is not the design, and the top has not been
  rebuilt around any new lane. The lane of 81bda48, with both fixes, reached global route
  in the fixed outline at -4.51 ps setup (TNS -0.111 ns), +10.0 ps hold and no overflow;
  its placement's worst paths are in the decoder's table and group stages, the hash unit
  and the extender-to-packer path, not in the opcode pointer loop (`runs/lane_area.rst`).
- **Lane size.** With both fixes the lane synthesises to 81,735 cells (9,490 um2),
  against the planned 80,000, and fills 49.9% of the fixed core by `scripts/outline.py
  --fixed`, within the 50% of the plan but with little room for the late change
  (`runs/lane_area.rst`). The expand change alone had taken it to 87,617 cells, and its
  first version filled 52.0% of the core. Timing of the cut logic has not been seen after
  placement.
- **Mutants.** On the draw of the RTL with both fixes and the area cuts, sign-off's
  mutants check catches 23 of 30 at the lane (one more proved equivalent) and 23 of 30 at
  the top (seven more proved equivalent), against 26 needed; both rows stand in
  `tb/pending` (local CI on 9fa4036). On 9501d0f, before the area cuts, the lane caught 24:
  two survivors were in the new expand logic (`lzc_boundary_decoder.sv` line 724, whose value is
  never read for that code, and `lzc_copy_executor.sv` line 803, which needs two partial
  windows in one output word), six in code the change did not touch
  (`runs/expand_rate.rst`). The survivors of the new draws have not been read yet. The
  bench gained randomised handshakes on every NoC and AXI4-Lite channel, held write
  responses, seeded reset points and pushes that meet a dispatch (`runs/bench_pages.rst`),
  and the CI runs above used it. No survivor has a project proof of equality yet.
- **Top tree depth and hold buffers.** The lanes stay on the tree and the tree builder
  balances them, and scan chains are stitched again in the tree's order after it, so scan
  links no longer need hold buffers. At global route on the lane views of the first pass,
  the top holds 2,727 hold buffers with 5 ps of hold margin (3,588 with 10 ps, 13,309 on
  the flow of 5ddd8b2; target 3,000). The lanes' pins sit about 400 ps into the tree at SS
  and their own insertion adds 296 ps, so paths that part high in the tree pay about 55 ps
  of derates at FF (`runs/top_tree.rst`). Skew (51.8 ps) and lane balance (-1.8 to +25.1 ps)
  were judged on the global-route estimate only.
- **Cost of the issue rule.** The issue rule makes the output 11.2% larger on the workload
  mix (text pages 16.7%, pages of eight byte values 72.8%, zero and incompressible pages
  unchanged), by `model/issue_cost.py` (`runs/compress_issue.rst`).
- **Output staging priority.** At each output staging macro the output gearboxes win over
  the write engine's burst reads. The bench shows an expanding lane keeping its pace beside
  a lane in the same macro whose output is written out (`runs/bench_pages.rst`).
- **`make signoff` from an empty build folder.** It has not been run in one go (about five
  and a half hours on this machine). The lane was built from nothing by `make lane`, and
  `make signoff` on a clean checkout of 632f6b4 took every stage over by its content
  stamps (`runs/make_signoff.rst`).
- **ECO.** The ECO stage (`flow/scripts/eco.tcl`) repairs in place first, by
  threshold-voltage swaps that keep every cell's footprint and pins: faster cells for
  setup and slew, slower cells (never registers) on failing hold paths where their setup
  slack allows. The swaps are judged with the extracted parasitics read again after each
  round and applied to the routed database in a session of their own
  (`flow/scripts/eco_swaps.tcl`), which closed the lane. Only if misses remain does it add
  buffers, destroy every signal wire and route again in detail inside the new guides, at
  about the cost of the first detailed route (`runs/lane_rebuild.rst`). On the routed top of 014a41a (a trial in a copy, not the
  flow's product), the in-place phase took hold from -19.2 ps to -3.7 ps (310 cells
  slower; the rest are direct scan links whose launching flop is already the slowest)
  and left 6 scan-enable pins 0.1 to 1.7 ps over the slew limit, so the top needs the
  reroute. A full reroute of the top started from that state kept to the first route's
  pace (884 violations at 10% of the first pass, against 912) and was stopped to give the
  memory to the lane.
- **Lane views.** The lane's Liberty view has one table per output arc for early and late
  alike, so the top's hold repair and sign-off read about 7 ps more hold slack out of the
  lanes than flat timing does (`runs/top_route.rst`). Into the lanes the views were
  optimistic too: before the command-branch trim, the top met hold on every path into
  lanes 2 and 3 while flat timing read -4.8 ps (`runs/top_trim.rst`).
- **Reset budget.** `rst_core_n` has a 200 ps input budget, set by the project, because the
  pin reaches flops up to 650 um away at the first edge (`runs/top_reset.rst`).
- **cfg bridge at the start of a core reset.** The cfg ready outputs are flops on
  `clk_cfg`, so one access can still be taken at the first `clk_cfg` edge after `rst_core_n`
  falls. It is answered SLVERR after the reset, as `doc/interface.rst` states.
- **Shift-mode timing in the flow.** With `scan_en` held high, OpenSTA passes no rising
  edge through the kit's clock gate, so the flow and the flat timing script leave the
  registers behind each gate untimed in shift mode; sign-off times them.
- **Target check.** It judges the top's hold buffers on any stage's database (at most
  3,000), the skew of `clk_core`'s registers at SS with extracted parasitics (at most
  60 ps) and the lanes' register means against the top's in flat timing at SS and FF
  (within 30 ps, from the reports of `scripts/flat_timing.sh`). Each judgement fails on the
  routed top of main (13,743 hold buffers, 91.1 ps, lanes up to +38.6 ps). Its lane clock
  figure adds the lane's insertion from the lane's own session, which puts the lanes
  about 30 ps later than flat timing does (`runs/make_signoff.rst`).
- **Hand-off.** `make handoff` on the base products (lane of 5ddd8b2, top of 4915d3a) wrote
  both levels in 7 minutes at 2 threads, and the top's constraints as written read +34.7 ps
  of setup and +2.1 ps of hold on its database, as its sign-off did. The top's timing view
  gives `clk_core` clock tree paths of 405.2 ps (min) and 225.7 ps (max) at SS, which do not
  describe its registers (459.7 to 550.8 ps), so the SoC notes give the latencies instead
  (run record *Hand-off of the base revision*). `make top-views` would load the placed
  lane's views, since only the stages from the tree on set `VIEW_SET` to `cts`. The hand-off
  sets it itself. Fixing it changes `flow/block.mk`, whose content is stamped into the GDS
  stage, so the fix waits for the rebuild.
- **Estimates against extraction.** The global-route and placement estimates of the top
  are fitted to the routed top's extracted SPEF (`flow/lzc_top/clock.tcl`). On that top
  `clk_core`'s mean arrival read 553.5 ps at SS with global-route parasitics against
  473.1 ps extracted, and now reads 495.8 ps (474.7 ps with the placement estimate). The
  global router's clock routes are about a third longer than the detailed ones, and
  `clk_cfg`'s long trunk still reads 35 ps higher than `clk_core` (`runs/top_tree.rst`).
  The lane keeps the kit's values.
- **Size.** The lane is about three times the specification's estimate of 26,000 cells, and
  the plan's size is corrected to 80,000 cells a lane. Neither level is padded or cut to an
  estimate.
- **Late change (ECO).** Its function is built: the patch `eco/lane.patch` on a copy of the
  RTL (`make eco-rtl`), the model's `revision="eco"`, the cases in `tests/cases_eco` and the
  bench with `+revision=eco`, which passes 12 of 12 on the patched copy
  (`runs/eco_function.rst`). The ECO layout, its `[files]` and `[frozen]` tables and the
  checks of the variant past `design` and `bench` are not started.

## Running it

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11 and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, run by CI: both levels' bench and mutants through `signoff`, the model's tests, the lane through global placement, `signoff run --early` on both levels, the floorplan check, the hand-off check and the four-state reset check, each with its deliberate failure |
| `make signoff` | both levels to GDS, `signoff run` on `lzc_lane` then `lzc_top` (one after the other, about 10 and 15 GB), the scan shift simulation, the four-state check, flat timing and the target checks (`scripts/signoff_all.sh`) |
| `make handoff REVISION=base HANDOFF_DIR=folder` | the SoC hand-off of both levels from the revision's built and signed-off products (GDS, abstract, timing views at SS, TT and FF, netlists, SPEF, SDC of both modes, DEF, pin order) with a manifest of checksums and commit; it builds nothing and stops on a missing product, on a layout that sign-off did not read and on a dirty checkout |
| `make lane-STAGE`, `make top-STAGE` | one level up to a stage (synth, floorplan, place_gp, place_repair, place, cts, grt, route, eco, final, gds, views), one database a stage under `build/flow/` |
| `tests/run_bench.sh` | builds the top-level bench with Verilator and runs its twelve runs |
| `make eco-rtl`, `BENCH_REVISION=eco tests/run_bench.sh` | the ECO revision's RTL in `build/eco/rtl` (`rtl/` with `eco/lane.patch`), and the bench's twelve runs on it with `+revision=eco` |
| `signoff run signoff/lzc_lane.toml -D variant=eco ...` | either level's sign-off of the ECO revision (design `designs/LEVEL_eco.json`); without `-D` the base |
| `tests/xcheck.sh` | the four-state reset check in Icarus Verilog |
| `tests/expand_rate.sh` | the workload run on the four pages of short records from `model/record_pages.py` alone; the workload case holds them too |
| `tests/expand_sweep.sh` | the 673 pages of every record form from `model/expand_sweep.py` through the bench, each held to its bound and to 580 cycles |
| `tests/expand_latency.sh` | one lane expanding five pages at a word a cycle, with the cycle at which each stage acts |
| `python3 -m unittest discover -s tests/model` | the reference model's tests, with the check that the committed cases equal the regenerated ones |
| `python3 -m unittest discover -s tests/model` | the reference model's tests (they also regenerate the cases and compare, about 2 minutes), run by CI |

`build/` holds every result and is not committed, so `make` rebuilds each one from the
committed files. A stage reruns when the content of its inputs or settings changes.

## Repository

| folder | content |
|---|---|
| `doc/` | `plan.rst` (the specification as built: encoder rules, budgets, floorplan and clocking), `interface.rst` (ports, registers, formats, resets and ordering), `design_review.rst` (review findings and the runs that cover them), `integration.rst` (what the SoC team needs to place, clock, power and time the block) |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the partition, `top/` the top level, `models/` behavioural models of the two kit macros |
| `model/` | the reference model (LZVN encoder and decoder, the top's rules) and the case generator |
| `tb/`, `tests/` | the top-level bench and its known misses, the generated cases (`tests/cases_eco` for the ECO revision), the unit benches, the model's tests, the four-state check and the fault tests of the project's checks |
| `eco/` | the late change as a patch on `rtl/`, and the synthesis of the hash unit alone, base against ECO |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | the Tcl flow library, per-block settings, floorplan, power-grid and clock scripts, and the pin order |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks (floorplan and final targets, flat timing, scan shift simulation), outline derivation, layout pictures |
