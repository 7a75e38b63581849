# Burzil-LZC

Burzil-LZC compresses and expands 4 KB memory pages in the LZVN format for the swap
accelerator of a phone application processor. It is built in ASAP7 for 1.1 GHz as one top
level, `lzc_top`, which holds four copies of a hardened lane partition, `lzc_lane`, four
256x256 staging SRAMs and the logic that moves pages between a 256-bit AXI4 NoC port and the
lanes. Each lane compresses or expands one page at a time with ten 128x64 register-file
macros. Software queues descriptors and collects completions over a 32-bit AXI4-Lite port.

![lzc_top after routing](runs/lzc_top_routed.png)

The picture shows the routed `lzc_top` whose ECO stage and later stages ran with the flow
of 2bf919e (M1 to M7 from its GDS by `scripts/gds_picture.py`, with the M8 and M9 power
straps left out, `runs/queue_rebuild.rst`): the four lanes along the south edge, the four
staging SRAMs and the top's logic north of them. The lane is pictured in
`runs/lzc_lane_routed.png`.

**Status: the lane is signed off (SIGNOFF PASS). The top is not signed off: sign-off
passes every check of the top but one, and counts 25 of 30 top mutants against 26
(SIGNOFF OPEN).** The top meets timing after routing, the slew limit, the plan's
clock-tree targets, flat timing and its own checks. Both levels were built in a clean
clone: the lane, and the top up to its detailed route, from an empty build folder on
8a16380 (`make lane NUM_CORES=10`, 1 h 31 min; `make top NUM_CORES=11`, 2 h 27 min), then
the top's ECO stage and later stages again with the flow of 2bf919e (`make top
NUM_CORES=11` at 59398da, 63 min). That ECO stage splits every scan-enable and test-mode
net of more than 24 loads, and every other signal net of as many whose slowest load reads
over 160 ps after the first route, into parts of at most 16 loads before it routes every
signal net again (`runs/queue_rebuild.rst`, *Top of 2bf919e*). The lane ends +1.35 ps
setup at SS and +4.98 ps hold at FF, with the same products from either flow. The top
ends +5.5 ps setup at SS and +2.0 ps hold at FF with no pin over the slew limit (slowest
load 289.5 ps at SS, limit 320). Its registers spread over 48.3 ps at SS with 2,991 hold
buffers, flat timing of both levels meets every corner and mode, and its target check
passes 10 of 10. The lane's whole sign-off run ended `SIGNOFF PASS lzc_lane: 28 passed`
(`runs/lane_signoff.txt`, 37 min), and the top's, after it on the same lane GDS, ended `SIGNOFF OPEN lzc_top: 28 passed; open:
mutants` (`runs/top_signoff.txt`, 68 min): electrical, slack, clocks, DRC, LVS, equiv,
routing, gatesim, IR, power and levels pass. Both whole runs were made at c01d077. The
three expands that 36b1979 added to the bench (valid streams of 63, 64 and 128 bytes)
have been through sign-off's lock, design, bench and mutants checks of both levels, with
the same verdicts and mutant counts, and not through its other checks
(`runs/mutants_lane.rst`, *Input-end count of the boundary decoder*).

The bench judges every page and passes 12 of 12 in both revisions (every expand page
within 544 cycles, every compress page within 2,099). The late change's function is in
`eco/`, and its layout stage on the routed lane is written up to placement, where
sign-off's `equiv` and `frozen` pass; its route is open (`runs/eco_layout.rst`). Each
figure below names the commit or run that made it.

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
| 4a70618 | a group of more than two opcodes that ends in a run reserves the second piece of a literal opcode of more than 8 literals ahead of it (the built `DECODE_OPS` of 2 keeps its own branch) | at `DECODE_OPS` 6 a valid 170-byte stream expanded with a wrong byte at 3,022, and similar pages ended DECODE_ERROR: a group such as [`sml_m`][`sml_l` of 9][`lrg_l`] wrote one piece more than it reserved; the expand unit bench's new pages fail 15 (at 3) and 4 (at 6) before it and none after (`runs/queue_rebuild.rst`) |
| 88320fa | the boundary decoder holds its two copies of the pointer's word bits in codes of their own (inverted, one-hot) | the routed lane's setup report: all 7 failing endpoints start at `pointer[3]`, because synthesis had merged both copies into it (`runs/lane_rebuild.rst`) |
| 38303da | the hash stream never waits for the match extender: a candidate is issued only when none was issued in the two pairs before, in the model and the RTL, and the extender gives a new candidate's first read priority | the crafted compress page of 2,215 cycles (bench `+test=crafted`), since a stream that waits on a full candidate queue has no bound (`runs/compress_issue.rst`) |
| 927e22f, 3cf2395, 9501d0f | the boundary decoder keeps a literal opcode of up to 15 literals in its group, streams long runs, holds seven input words and writes up to three pieces a group; the copy executor starts each read at its piece's first match byte and fills writes across groups | the bench's record and sweep pages, up to 1,028 cycles against 580 (review findings R13 and R14, `runs/expand_rate.rst`); 9501d0f fixes a false decode error that the expand unit bench showed |
| e805963 to 8fe2011 (merged in 81bda48) | area cuts of the expand path that keep its function: rotated piece bytes, a match flag, one piece per window byte in the executor, literal bytes a cycle late from the queue, a 3-bit second-opcode offset, range checks in one stage | the expand-rate change filled 52.0% of the fixed lane core against 50% (`scripts/outline.py --fixed`, `runs/lane_area.rst`) |

## Targets and results

Bench figures come from the twelve runs of the top-level bench on the RTL with both
page-time fixes. Layout and sign-off rows of the lane come from the build of both levels
from an empty build folder on 8a16380, and those of the top from the same build with its
ECO stage and later stages run again with the flow of 2bf919e (`runs/queue_rebuild.rst`);
the other layout rows are still those of the first full pass. Timing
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
| bench runs | all pass | 12 of 12 | bench on 81bda48, and at 36b1979 with the lengths run's expands of 63-, 64- and 128-byte streams |
| line and branch coverage | 90% each | top 99.60% and 98.56%, lane 99.41% and 97.88% | `runs/coverage.rst` |
| mutants caught, all modules | 26 of 30 | lane 26 (passes); top **25** (mutants 0, 4, 15 and 20 proved equal by `tests/formal/prove.sh`, `equal.sh` and `slices.sh`, which sign-off does not count, 7 more by sign-off; 33 stands) | `signoff run --only lock,design,bench,mutants` on 8003e19 (`build/mut-a`) and the whole top run at c01d077 (the same 25 and survivors), `runs/mutants_lane.rst`, `runs/mutants_top.rst` |
| mutants caught, control logic | 14 of 20 | top 15, lane 18 | the same runs |
| cells a lane | about 26,000 (estimate), 80,000 planned | 81,735 after synthesis with both fixes (77,625 and 76,614 routed in the first pass) | `runs/lane_area.rst`, `runs/lane_signoff.txt` |
| top's own cells | about 16,000 (estimate) | 39,039 after synthesis, 57,024 standard cells routed | `runs/top_route.rst`, `scripts/check_targets.sh` on the top of `runs/top_relane.rst` |
| lane outline and utilisation | 1:2, at most 50%, die at most 25,400 um2 | fixed die 112.644 x 225.180 um (25,365 um2, 1:2), 49.9% of the core by the netlist of both fixes (53.0% routed in the first pass) | `scripts/outline.py --fixed`, `runs/lane_area.rst` |
| top outline and utilisation | 1:1 to 1.2:1, at most 54%, die at most 223,500 um2 | fixed die 502.740 x 444.420 um (223,429 um2, 1.13:1), 52.9% with the first pass's lane and about 54.0% with the new lane outline (55.0% routed in the first pass) | `scripts/outline.py --fixed` |
| lane timing, routed and extracted | setup and hold met | +1.35 ps setup at SS, +4.98 ps hold at FF (the ECO closed in place, scan-enable trees counted); sign-off's slack check passes | `make lane` on 8a16380, `runs/queue_rebuild.rst`, `runs/lane_signoff.txt` |
| lane routing | no DRC or antenna violation | 0 router and 0 antenna violations (42.5 min at 10 threads, 27.7 GB); sign-off's DRC, LVS and routing checks pass | `runs/queue_rebuild.rst`, `runs/lane_signoff.txt` |
| lane IR drop | at most 0.6% a rail inside the lane | passes (static, supplies at the lane's M6 pins) | `runs/lane_route.rst` |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass (mutants 26 of 30, slack, DRC, LVS, equiv, rtl, gatesim among them) | `signoff run signoff/lzc_lane.toml -j 6 --record` at c01d077 (37 min) on the lane built at 2bf919e, whose products equal those of 8a16380 but for the GDS's date; `runs/lane_signoff.txt` |
| top timing, routed and extracted | setup and hold met | +5.5 ps setup at SS, +2.0 ps hold at FF; no pin over the 320 ps slew limit (slowest load 289.5 ps at SS, 268.1 ps at FF by sign-off's sessions); sign-off's slack and electrical checks pass | `make top` at 59398da (flow of 2bf919e from the ECO stage on), `runs/queue_rebuild.rst`, `runs/top_signoff.txt` |
| top routing | no DRC or antenna violation | 0 router and 0 antenna violations after the route (47.6 min at 11 threads, 22.5 GB, 8a16380) and after the ECO's reroute (40.6 min, 28.0 GB, 2bf919e) | `runs/queue_rebuild.rst` |
| top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, not signed off: 28 checks pass (electrical, slack, clocks with port skew, DRC, LVS, equiv, routing, gatesim, IR, power, levels among them); open: mutants (25 of 30, `tb/pending`) | `signoff run signoff/lzc_top.toml -j 8 --record` at c01d077 (68 min) on the top of 2bf919e, after the lane's run on the same lane GDS; `runs/top_signoff.txt`, `runs/signoff.csv` |
| clock balance of lanes and top | the top's tree allows for the lanes' insertion; registers within 60 ps at SS, lanes within 30 ps, at most 3,000 hold buffers | registers 672.1 to 720.4 ps at SS (48.3 ps); lanes' register means -9.5 to +13.7 ps from the top's at SS and +3.7 to +27.7 ps at FF in flat timing; 2,991 hold buffers; flat timing met at SS and FF in both modes | `scripts/flat_timing.sh` and `scripts/check_targets.sh` on the top of 2bf919e |
| SLVT share of cells | at most 32% | lane 6.0%, top 1.1% | `scripts/check_targets.sh` on the lane built on 8a16380 and the top of 2bf919e |
| channels between lanes | at most 10 um | 9.76 to 9.80 um | `scripts/check_targets.sh` on the top of 2bf919e |

## Own checks

The checks that `signoff` does not make ran one by one with the commands of
`scripts/signoff_all.sh`: the lane's on the lane built from an empty build folder on
8a16380, the top's on the top of 2bf919e (`runs/queue_rebuild.rst`).

| check | result |
|---|---|
| scan shift simulation, lane | 4 of 4 chains pass (2,255 and 2,256 flops a chain, 93 s) |
| scan shift simulation, top | 24 of 24 chains pass on the top's final netlist with its lanes (240 s) |
| four-state reset check | pass (local CI on a clean clone of 4cebebd, 16 of 16 steps) |
| target checks, lane | 5 of 5 pass |
| target checks, top | 10 of 10 pass: clock skew 48.3 ps at SS (limit 60), 2,991 hold buffers (limit 3,000), lane balance (-9.5 to +13.7 ps at SS, +3.7 to +27.7 ps at FF), utilisation 54.9%, aspect 1.132, channels 9.76 to 9.80 um, 1.1% SLVT, pin sides and order |
| flat timing | `FLAT TIMING MET at SS and FF in func and shift`, exit 0 (1,252 s at `-j 1`); the check fails on any setup or hold miss and on a summary that is missing or does not parse, and `tests/flat/fault.sh` (CI) shows it failing on 8 bad inputs |
| flat timing, SS func | setup +1.4 ps, hold +10.9 ps; into and out of the lanes +54.7 and +59.1 ps setup, +74.6 and +30.7 ps hold |
| flat timing, SS shift | setup met, hold +23.6 ps; 10,527 register clock pins behind clock gates untimed (see Open items) |
| flat timing, FF func | setup +192.3 ps, hold +2.0 ps; into and out of the lanes +3.6 and +9.3 ps hold |
| flat timing, FF shift | setup met, hold +5.5 ps |
| expand unit bench, `DECODE_OPS` 3 and 6 (CI) | 0 failing of the bench's pages; the 73 pages of a literal opcode of 9 to 12 literals ahead of an `lrg_l` fail 15 and 4 on the decoder before 4a70618; the streams of 63, 64 and 128 bytes (36b1979) pass, and the 64-byte one fails at 2, 3 and 6 on a copy whose decoder loads its input-end count from `length[5:0]` (`runs/mutants_lane.rst`) |

Flat timing reads both levels' final netlists and extracted SPEF. Each net across a lane's
edge gets both halves of its parasitics, the top's read first, and the run fails if a
driver with loads is left without parasitics or reaches only part of them. Before that
order was fixed, the check gave those nets only the lane's half and read up to 33 ps too
little hold slack out of the lanes (`runs/top_route.rst`).

## Open items

- **ECO stage's reroute branch on the lane.** The lane closes in place, so its ECO never
  takes that branch. Forced in a copy, it stops in `repair_design` with RSZ-0074 on a net
  whose global route reaches 10 of its 11 pins, with the ECO script before the scan-enable
  change as well (`runs/queue_rebuild.rst`).
- **Top mutants.** 25 of 30 (`build/mut-a` on 8003e19). Mutants 0 and 4 are proved equal at
  their modules' ports by our own formal runs, and mutants 15 and 20 by assume-guarantee
  proofs on slices of the top and the lane (`tests/formal/slices.sh`), each with a control
  that the run rejects. Sign-off counts none of these proofs. Mutant 33 stands: bounded
  checks see it change the lane's `dst_data` only while `dst_valid` is low, and by reading
  the RTL it reaches the top's ports only in `noc_wdata` bytes whose strobes are low, after
  a run of core resets, which the interface leaves open (`runs/mutants_top.rst`).
- **Late change layout.** `make eco-lane-layout` patches the routed base lane with the
  changed cones (773 cells added, 487 removed, 25 of 300 moved), and sign-off's `equiv`
  and `frozen` pass on the placed ECO database. The route of the 1,252 changed nets
  against the held wiring stayed at 15 to 24 violations (mostly M2 shorts) and was
  stopped after 21 passes, so there is no routed ECO lane, no ECO top and no ECO sign-off
  (`runs/eco_layout.rst`).
- **Lane size.** With both fixes the lane synthesises to 81,735 cells (9,490 um2),
  against the planned 80,000, and fills 49.9% of the fixed core by `scripts/outline.py
  --fixed`, within the 50% of the plan but with little room for the late change
  (`runs/lane_area.rst`). The expand change alone had taken it to 87,617 cells, and its
  first version filled 52.0% of the core. Timing of the cut logic has not been seen after
  placement.
- **Cost of the issue rule.** The issue rule makes the output 11.2% larger on the workload
  mix (text pages 16.7%, pages of eight byte values 72.8%, zero and incompressible pages
  unchanged), by `model/issue_cost.py` (`runs/compress_issue.rst`).
- **Output staging priority.** At each output staging macro the output gearboxes win over
  the write engine's burst reads. The bench shows an expanding lane keeping its pace beside
  a lane in the same macro whose output is written out (`runs/bench_pages.rst`).
- **`make signoff` from an empty build folder.** It has not been run in one go. Both
  levels were built from an empty build folder by `make lane` and then `make top` on
  8a16380, the top's ECO stage and later stages again on 2bf919e, and the sign-off runs
  and own checks ran one by one (`runs/queue_rebuild.rst`).
- **ECO.** The ECO stage (`flow/scripts/eco.tcl`) repairs in place first, by
  threshold-voltage swaps that keep every cell's footprint and pins: faster cells for
  setup and slew, slower cells (never registers) on failing hold paths where their setup
  slack allows. The swaps are judged with the extracted parasitics read again after each
  round and applied to the routed database in a session of their own
  (`flow/scripts/eco_swaps.tcl`), which closed the lane. Only if misses remain does it add
  buffers, destroy every signal wire and route again in detail inside the new guides, at
  about the cost of the first detailed route (`runs/lane_rebuild.rst`). Ahead of that reroute it splits every scan-enable and test-mode net of more than 24 loads, and every other signal net of as many that reads over 160 ps after the first route, into parts of at most 16 loads (2,104 buffers on the top), and its repair works to 288 ps (2bf919e). Without the split, the reroute of every net took a different net of many loads over the slew limit in each run, by up to 41% over its first-route slew (`runs/queue_rebuild.rst`). On the routed top of 014a41a (a trial in a copy, not the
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
  (within 30 ps, from the reports of `scripts/flat_timing.sh`). Each judgement failed on an
  earlier routed top (13,743 hold buffers, 91.1 ps, lanes up to +38.6 ps), and all pass on
  the tops of 8a16380 and 2bf919e. Its lane clock
  figure adds the lane's insertion from the lane's own session, which puts the lanes
  about 30 ps later than flat timing does (`runs/make_signoff.rst`).
- **Hand-off.** `make handoff REVISION=base NUM_CORES=8` at c01d077 wrote both levels of
  the current products in 5 min 25 s, with both sign-off reports matching every file they
  read (`runs/handoff.rst`). On the earlier base products (lane of 5ddd8b2, top of
  4915d3a) the top's constraints as written read +34.7 ps of setup and +2.1 ps of hold on
  its database, as its sign-off did; that read-back was not run on the current products. The top's timing view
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
  (`runs/eco_function.rst`). Its layout is open (above).

## Running it

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11 and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, run by CI: both levels' bench and mutants through `signoff`, the model's tests, the lane through global placement, `signoff run --early` on both levels, the floorplan check, the hand-off check, the four-state reset check and the flat timing verdict, each with its deliberate failure, and the expand unit bench at `DECODE_OPS` 3 and 6 |
| `make signoff` | both levels to GDS, `signoff run` on `lzc_lane` then `lzc_top` (one after the other, about 10 and 15 GB), the scan shift simulation, the four-state check, flat timing and the target checks (`scripts/signoff_all.sh`) |
| `make handoff REVISION=base HANDOFF_DIR=folder` | the SoC hand-off of both levels from the revision's built and signed-off products (GDS, abstract, timing views at SS, TT and FF, netlists, SPEF, SDC of both modes, DEF, pin order) with a manifest of checksums and commit; it builds nothing and stops on a missing product, on a layout that sign-off did not read and on a dirty checkout |
| `make lane-STAGE`, `make top-STAGE` | one level up to a stage (synth, floorplan, place_gp, place_repair, place, cts, grt, route, eco, final, gds, views), one database a stage under `build/flow/` |
| `tests/run_bench.sh` | builds the top-level bench with Verilator and runs its twelve runs |
| `make eco-rtl`, `BENCH_REVISION=eco tests/run_bench.sh` | the ECO revision's RTL in `build/eco/rtl` (`rtl/` with `eco/lane.patch`), and the bench's twelve runs on it with `+revision=eco` |
| `make eco-lane-synth`, `make eco-lane-layout`, `make eco-lane-moved`, `make check-eco-moved-fault` | the ECO lane's synthesised netlist, the ECO layout stage on the routed base lane (patch, placement in the held strips, route of the changed nets; the route does not converge yet), the count of moved cells against the base placement, and that count's deliberate failure |
| `signoff run signoff/lzc_lane.toml -D variant=eco ...` | either level's sign-off of the ECO revision (design `designs/LEVEL_eco.json`); without `-D` the base |
| `tests/xcheck.sh` | the four-state reset check in Icarus Verilog |
| `tests/unit/expand/run.sh [DECODE_OPS] [stall percent]` | the expand engine's unit bench: every workload, error, reservation and stream-length page at one `DECODE_OPS` (CI runs 3 and 6) |
| `scripts/flat_timing.sh`, `tests/flat/fault.sh` | flat timing of both levels' final netlists and SPEF at SS and FF in both modes (exit 1 on any miss; `-r` judges the logs of an earlier run again), and its deliberate failures on bad logs (CI) |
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
