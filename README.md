# Burzil-LZC

Burzil-LZC compresses and expands 4 KB memory pages in the LZVN format for the swap
accelerator of a phone application processor. It is built in ASAP7 for 1.1 GHz as one top
level, `lzc_top`, which holds four copies of a hardened lane partition, `lzc_lane`, four
256x256 staging SRAMs and the logic that moves pages between a 256-bit AXI4 NoC port and the
lanes. Each lane compresses or expands one page at a time with ten 128x64 register-file
macros. Software queues descriptors and collects completions over a 32-bit AXI4-Lite port.

![lzc_top after routing](runs/lzc_top_routed.png)

The picture shows the routed `lzc_top` (M1 to M7 from its GDS, with the M8 and M9 power
straps left out, rebuilt around the signed-off lane, `runs/top_relane.rst`; the later
clock branch trim changes threshold voltages only): the four
lanes along the south edge, the four staging SRAMs and the top's logic north of them. The
lane is pictured in `runs/lzc_lane_routed.png`.

**Status: the lane is signed off, the top is open on mutants only.** The lane was rebuilt
from an empty build folder with the one RTL change after the freeze (88320fa) and a
synthesis that keeps every register, routed, and repaired in place by threshold-voltage
swaps. Its whole `signoff run --record` ends SIGNOFF PASS with 27 checks passed, last on a
clean checkout of a8972bb (`runs/lane_signoff.txt`, `runs/lane_rebuild.rst`). The top was
rebuilt around that lane (`runs/top_relane.rst`), and a final hook now trims three gated
clock branches and 44 command registers by threshold voltage (`runs/top_trim.rst`). That
cleared the top's last hold miss (-3.2 ps at FF), its port skew (47.2 ps against 45.45)
and the hold miss into lanes 2 and 3 that flat timing of both levels showed (-4.8 ps).
Its whole `signoff run --record` (clean checkout of 4915d3a) ends SIGNOFF OPEN with
28 checks passed, DRC, LVS, routing, `rtl`, `clocks`, `slack` and `levels` among them
(setup +34.7 ps, hold +2.1 ps). Open is the top's mutants check (24 of 30 caught, 26
needed), whose survivors no run has shown (`runs/top_signoff.txt`, `runs/mutants.rst`). Two page-time targets are missed on pages that
the workload does not hold: pages that the encoder writes as runs of short records take up
to 1,028 cycles to expand (580 allowed), and one crafted compress page takes 2,215 (2,200
allowed). Both need RTL changes (Open items). Each figure below names the commit or run
that made it. The flow now builds the top's tree with the lanes on it and without the
final hook (`runs/top_tree.rst`), so the top's routed products and sign-off above are
those of the flow before that change.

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

## Targets and results

Bench figures come from the twelve runs of the top-level bench on the frozen RTL. Timing
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, hold at the fast corner (FF), each from the run named in the last column.
`runs/runs.rst` lists every run with its commit.

| target | specification | measured | run |
|---|---|---|---|
| compress time a page, longest in the workload | under 2,200 cycles | 2,164 | bench `+test=workload` |
| expand time a page, longest in the workload | under 580 cycles | 564 | bench `+test=workload` |
| expand time of pages that the model's encoder writes as short records | under 580 cycles and each page's bound | **missed**: 1,010 (8-byte records), 625 and 629 (20-byte records), up to 1,028 on the sweep pages of uniform records | bench `+test=workload` on 0756b39 (fails, listed in `tb/pending`) |
| compress time, crafted page of two byte values repeated | under 2,200 cycles and 2,168 (bound) | **missed**: 2,215 | bench `+test=workload` and `+test=crafted` on 0756b39 (fails, listed) |
| 3-byte-match stream (another encoder's, listed) | no target | 701 cycles | bench `+test=short_matches` |
| bench runs | all pass | 12 of 12 | bench, CI on 2ea7824 |
| line and branch coverage | 90% each | top 99.60% and 98.56%, lane 99.41% and 97.88% | `runs/coverage.rst` |
| mutants caught, all modules | 26 of 30 | top 24, lane 26 | `runs/mutants.rst`, `runs/lane_signoff.txt` |
| mutants caught, control logic | 14 of 20 | top 16, lane 18 | `runs/mutants.rst` |
| cells a lane | about 26,000 (estimate) | 77,625 after synthesis, 76,614 standard cells routed | `runs/lane_signoff.txt`, `scripts/check_targets.sh` on the rebuilt lane |
| top's own cells | about 16,000 (estimate) | 39,039 after synthesis, 57,024 standard cells routed | `runs/top_route.rst`, `scripts/check_targets.sh` on the top of `runs/top_relane.rst` |
| lane outline and utilisation | 1:2, 50% at the start | core 110.5 x 221.1 um (1:2), 53.0% routed | `runs/outline.rst`, `scripts/check_targets.sh` on the rebuilt lane |
| top outline and utilisation | 1:1 to 1.2:1, 54% at the start | core 496.3 x 437.4 um (1.135:1), 55.0% routed | `runs/outline.rst`, `scripts/check_targets.sh` on the top of `runs/top_relane.rst` |
| lane timing, routed and extracted | setup and hold met | +0.03 ps setup at SS after 12 threshold-voltage swaps, +1.16 ps hold at FF, no slew or capacitance miss | `runs/lane_rebuild.rst` |
| lane routing | no DRC or antenna violation | 0 router and 0 antenna violations (33 min at 12 threads); sign-off's DRC, LVS and routing checks pass | `runs/lane_rebuild.rst`, `runs/lane_signoff.txt` |
| lane IR drop | at most 0.6% a rail inside the lane | passes (static, supplies at the lane's M6 pins) | `runs/lane_route.rst` |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass | `runs/lane_signoff.txt` (clean checkouts of 5ddd8b2 and a8972bb) |
| top timing, routed and extracted | setup and hold met | +35.0 ps setup at SS, +2.1 ps hold at FF, no slew miss (final stage and clock trim of 4915d3a) | `runs/top_trim.rst` |
| top routing | no DRC or antenna violation | 0 router and 0 antenna violations after the route (56 min at 10 threads) and after the ECO's reroute (55 min) | `runs/top_relane.rst` |
| top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass (DRC in 440 windows, LVS, routing, `rtl`, `clocks`, `slack` with +34.7 ps setup and +2.1 ps hold, `levels`); `mutants` open (24 of 30) | `runs/top_signoff.txt` (clean checkout of 4915d3a), `runs/top_trim.rst` |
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

- **Estimates against extraction.** The global-route and placement estimates of the top
  are fitted to the routed top's extracted SPEF (`flow/lzc_top/clock.tcl`). On that top
  `clk_core`'s mean arrival read 553.5 ps at SS with global-route parasitics against
  473.1 ps extracted, and now reads 495.8 ps (474.7 ps with the placement estimate). The
  global router's clock routes are about a third longer than the detailed ones, and
  `clk_cfg`'s long trunk still reads 35 ps higher than `clk_core` (`runs/top_tree.rst`).
  The lane keeps the kit's values.
- **Lane balance at the top.** The lanes stay on `clk_core` through the tree stage, and the
  tree builder balances them by the insertion delay of their views. A step after it puts
  buffers ahead of every clock gate and lane pin that is early against the registers
  outside the gates. At global route on today's lane views, flat timing with the
  estimated parasitics puts the lanes -1.8 to +15.7 ps from the top's register mean at SS and
  +11.0 to +25.1 ps at FF (`runs/top_tree.rst`). The routed top has not been built with it.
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
- **`make signoff` from an empty build folder.** `make signoff` on a clean checkout of
  632f6b4 took every stage of both levels over by its content stamps and ran both
  sign-off runs and every own check: 8 of 8 steps pass, the lane SIGNOFF PASS and the top
  SIGNOFF OPEN on mutants only (`runs/make_signoff.rst`). The lane has been built from an
  empty build folder by `make lane` (`runs/lane_rebuild.rst`), and the top from its
  placed state. `make signoff` itself has not been run from nothing (about five and a half
  hours on this machine by the stage times of the last builds).
- **Top tree depth and hold buffers.** Scan chains are stitched again in the tree's order
  after the tree, so scan links no longer need hold buffers (81 of 1,734 endpoints below
  the margin before repair). At global route the top holds 3,588 hold buffers, against
  13,309 with the flow of 5ddd8b2 and the 3,000 of the target. The rest follow the tree's
  depth: the lanes' pins sit about 400 ps into the tree at SS and their own insertion adds
  296 ps, and the 5% derates on that depth cost paths that part high in the tree about
  55 ps at FF (`runs/top_tree.rst`). The global-route stage still reads the SDC before
  parasitics, and the tree hook and the final stage read it again afterwards.
- **Lane views.** The lane's Liberty view has one table per output arc for early and late
  alike, so the top's hold repair and sign-off read about 7 ps more hold slack out of the
  lanes than flat timing does (`runs/top_route.rst`). Into the lanes the views were
  optimistic too: before the command-branch trim, the top met hold on every path into
  lanes 2 and 3 while flat timing read -4.8 ps (`runs/top_trim.rst`).
- **Mutants.** The top catches 24 of 30 against 26 needed, and its row stands in
  `tb/pending` (`runs/mutants.rst`). It is the only item that keeps the top from SIGNOFF
  PASS. Each of the six survivors was read against the RTL. Four change logic whose
  effect no stimulus at the top's ports can show by that reading (`ack_error` written between
  accesses, the output gearbox's `accepting` reset value, the dst slice's back-pressure
  path and `check_failed`'s reset), one gives the same `known` for every code, and one
  (the decoder's room check) changes page times by a few cycles within the limits. No run
  has shown any of them. The lane's draw changed with the RTL after 88320fa, and it
  catches 26 of 30 (`runs/lane_signoff.txt`). Its new survivor, `lzc_hash_unit.sv` line
  81, was read and not simulated (`runs/mutants.rst`).
- **Expand rate of short-record streams.** Pages that the model's encoder writes as long
  runs of short records expand too slowly. The bench's workload run holds four such pages
  from `model/record_pages.py` (also run alone by `tests/expand_rate.sh`) and a sweep of
  record forms from `model/record_sweep.py`, each held to its own bound and to 580 cycles.
  It fails: the two pages of 8-byte records (a literal run of 4 bytes, then one
  4-byte match) take 1,010 cycles each, and the two pages of 20-byte records (4 or 5
  literals, then two matches of 7 to 10 bytes) take 625 and 629, against the 580 of the
  specification. Counters added to a scratch copy of the RTL (not committed) showed the
  boundary decoder setting the pace. A literal opcode ends its group, and its bytes take a
  decoder step of their own, so an 8-byte record takes two steps (485 group steps and 504
  literal-run steps on an 8-byte page) and a 20-byte record three. The plan's rule that two
  opcodes a cycle keep 8 bytes a cycle does not hold for these streams. How often real pages
  take this form has not been measured. A fix is on the branch `expand-rate` (78e1493,
  `runs/expand_rate.rst`): the decoder sizes a literal opcode of one to five bytes with
  its bytes, so it stays in its group. There the four record pages take 530 and 531
  cycles, the bench passes 12 of 12 (workload expand 541 cycles), and the lane grows by
  1.4% of cells after synthesis. It is not on the main line, since the lane's mutants fall
  to 24 of 30 with it (two decoder-table survivors come back), records with 6 to 11
  literals and one short match still take two decoder steps (819 cycles for a page of
  6-literal records in a scratch copy), and both levels need a rebuild.
- **A crafted compress page takes 2,215 cycles.** In the crafted bench run, the page of
  random bytes 0x00 and 0x01 repeated with a period of 494 bytes (tag 8) takes 2,215
  cycles, over the 2,200 of the specification, and a page of the same kind with a period of
  947 takes 2,185. Only 16 hash windows occur on such a page, so 84% of the pairs issue a
  candidate, most at new distances. Counters in a scratch copy of the RTL (not committed)
  showed the hash stream waiting 136 cycles on a full candidate queue of the match
  extender, mostly while the queue's head, a match of 8 bytes or more, waited for its
  second read. With a 16-entry queue in that copy the page took 2,091 cycles. No rule of
  the plan bounds candidates at new distances. Both pages are judged in the crafted run
  and, at full rate, in the workload run.
- **Page bounds.** Every page that the encoder writes is held to its own bound (records at
  8 bytes a cycle plus `EXPAND_LATENCY`, or 2,048 pairs plus `COMPRESS_LATENCY`, in
  `model/bounds.py`) as well as to the limits. With the starting latencies of 40 and 120,
  the RTL of 0756b39 fails seven of the twelve runs on page times alone, and only those
  (`runs/bench_pages.rst`). `COMPRESS_LATENCY` is now 104, from the compress stage budget
  in `doc/plan.rst` (Throughput, Bound of the page time), and every compress page of the
  crafted and workload runs is within it. `EXPAND_LATENCY` is still to be set from the
  expand-rate change. While the bench fails, sign-off's mutants check cannot
  run, so the mutant figures above predate it.
- **Size.** The lane is about three times the specification's estimate of 26,000 cells, so
  its outline is sized from the netlist at the specification's ratios instead of the
  plan's 78 x 156 um, and the top grows with it (`runs/outline.rst`).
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
- Not started: the late change (ECO) revision, whose rules stand in `doc/plan.rst`.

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
| `tests/xcheck.sh` | the four-state reset check in Icarus Verilog |
| `tests/expand_rate.sh` | the workload run on the four pages of short records from `model/record_pages.py` alone; the workload case holds them too |
| `python3 -m unittest discover -s tests/model` | the reference model's tests (they also regenerate the cases and compare, about 2 minutes), run by CI |

`build/` holds every result and is not committed, so `make` rebuilds each one from the
committed files. A stage reruns when the content of its inputs or settings changes.

## Repository

| folder | content |
|---|---|
| `doc/` | `plan.rst` (the specification as built: encoder rules, budgets, floorplan and clocking), `interface.rst` (ports, registers, formats, resets and ordering), `design_review.rst` (review findings and the runs that cover them), `integration.rst` (what the SoC team needs to place, clock, power and time the block) |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the partition, `top/` the top level, `models/` behavioural models of the two kit macros |
| `model/` | the reference model (LZVN encoder and decoder, the top's rules) and the case generator |
| `tb/`, `tests/` | the top-level bench and its known misses, the generated cases, the unit benches, the model's tests, the four-state check and the fault tests of the project's checks |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | the Tcl flow library, per-block settings, floorplan, power-grid and clock scripts, and the pin order |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks (floorplan and final targets, flat timing, scan shift simulation), outline derivation, layout pictures |
