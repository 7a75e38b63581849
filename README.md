# Burzil-LZC

Burzil-LZC compresses and expands 4 KB memory pages in the LZVN format for the swap
accelerator of a phone application processor. It is built in ASAP7 for 1.1 GHz as one top
level, `lzc_top`, which holds four copies of a hardened lane partition, `lzc_lane`, four
256x256 staging SRAMs and the logic that moves pages between a 256-bit AXI4 NoC port and the
lanes. Each lane compresses or expands one page at a time with ten 128x64 register-file
macros. Software queues descriptors and collects completions over a 32-bit AXI4-Lite port.

![lzc_top after routing](runs/lzc_top_routed.png)

The picture shows the routed `lzc_top` (M1 to M7 from its GDS, with the M8 and M9 power
straps left out, flow of 9abc02c, `runs/top_route.rst`): the four lanes along the south edge,
the four staging SRAMs and the top's logic north of them. The routed lane is pictured in
`runs/lzc_lane_routed.png`.

**Status: not signed off.** Both levels are routed, filled, extracted and streamed to GDS,
and `make signoff` on a clean checkout of eab5acb found every stage up to date and ran the
project's own checks (`runs/make_signoff.rst`). The lane's whole `signoff run` ends SIGNOFF
OPEN: 24 checks pass, and setup (-18.6 ps), slew, the `rtl` check and mutants stand open in
`tb/pending` (`runs/lane_signoff.txt`). The top's first whole `signoff run` ended SIGNOFF
FAIL with 23 checks passed, among them DRC, LVS, routing, equivalence, the `rtl` check, the
bench on both netlists, crossings, power and IR drop. Hold (-8.0 ps), slew and mutants are
listed misses. The lane abstract that the top was routed with (`macros`) and clock port skew
and slew (`clocks`) failed and have been listed since, and `levels` failed because the
lane's own run report had been lost to a stopped run. After a new whole run of the lane,
`levels` alone reads OPEN (`runs/top_signoff.txt`, `runs/top_route.rst`). Most misses of
both levels need an ECO with a full detailed route, and the abstract miss a new build of the
top; neither fitted in this pass. RTL freeze is declared below. Each figure below names the
commit or run that made it.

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
| mutants, top and lane | 24 and 27 of 30, control 16 and 18 of 20 | `signoff run --only lock,design,bench,mutants` with the bench of 4896cb3, `runs/mutants.rst` |
| top's cells and flops after synthesis | 39,039 and 12,322 | `runs/top_route.rst` |
| lane's cells after synthesis | 77,411 | `runs/lane_clock_route.rst` |

## Targets and results

Bench figures come from the twelve runs of the top-level bench on the frozen RTL. Timing
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, hold at the fast corner (FF), each from the run named in the last column.
`runs/runs.rst` lists every run with its commit.

| target | specification | measured | run |
|---|---|---|---|
| compress time a page, longest in the workload | under 2,200 cycles | 2,164 | bench `+test=workload` |
| expand time a page, longest in the workload | under 580 cycles | 564 | bench `+test=workload` |
| 3-byte-match stream (another encoder's, listed) | no target | 701 cycles | bench `+test=short_matches` |
| bench runs | all pass | 12 of 12 | bench, CI on 2ea7824 |
| line and branch coverage | 90% each | top 99.60% and 98.56%, lane 99.41% and 97.88% | `runs/coverage.rst` |
| mutants caught, all modules | 26 of 30 | top 24, lane 27 | `runs/mutants.rst` |
| mutants caught, control logic | 14 of 20 | top 16, lane 18 | `runs/mutants.rst` |
| cells a lane | about 26,000 (estimate) | 77,411 after synthesis, 76,485 standard cells routed | `runs/lane_route.rst` |
| top's own cells | about 16,000 (estimate) | 39,039 after synthesis, 56,182 standard cells routed | `runs/top_route.rst`, `runs/make_signoff.rst` |
| lane outline and utilisation | 1:2, 50% at the start | 111.3 x 221.7 um (1:2), 53.1% routed | `runs/outline.rst`, `runs/make_signoff.rst` |
| top outline and utilisation | 1:1 to 1.2:1, 54% at the start | 497.3 x 437.7 um (1.14:1), 55.0% routed | `runs/outline.rst`, `runs/make_signoff.rst` |
| lane timing, routed and extracted | setup and hold met | -18.6 ps setup (7 endpoints of the boundary decoder's pointer loop), +4.5 ps hold, 29 pins over the FF slew limit | `runs/lane_route.rst` |
| lane routing | no DRC or antenna violation | 0 router and 0 antenna violations; sign-off's DRC, LVS and routing checks pass | `runs/lane_route.rst` |
| lane IR drop | at most 0.6% a rail inside the lane | passes (static, supplies at the lane's M6 pins) | `runs/lane_route.rst` |
| lane sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; `rtl`, `slack` (setup) and `electrical` (slew) open | `runs/lane_signoff.txt` (bench of 4896cb3) |
| top timing, routed and extracted | setup and hold met | +30.1 ps setup, -8.0 ps hold (14 endpoints from `clk_cfg` into `clk_core`), 74 pins over the SS slew limit | `runs/top_route.rst` |
| top routing | no DRC or antenna violation | 0 router and 0 antenna violations (7 passes, 2 h 28 min at 14 threads); sign-off's DRC, LVS and routing checks pass | `runs/top_route.rst` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (DRC, LVS and routing among them); `slack` (hold), `electrical` (slew) and `mutants` open; `macros` (the lane abstract used), `clocks` (port skew, clock slew) and `levels` (no lane report) failed | `runs/top_signoff.txt` |
| clock balance of lanes and top | the top's tree allows for the lanes' insertion | lanes' mean clock arrival within -2.6 to +9.0 ps (SS) and -7.4 to +10.0 ps (FF) of the top's in flat timing; lane insertion 318.4 to 349.4 ps at SS | `runs/make_signoff.rst` |
| SLVT share of cells | at most 32% | lane 0.7%, top 0.6% (routed) | `scripts/check_targets.sh`, `runs/make_signoff.rst` |
| channels between lanes | at most 10 um | 9.74 to 9.79 um | `scripts/check_targets.sh`, `runs/make_signoff.rst` |

## Own checks

`make signoff` ran the checks that `signoff` does not make on the routed databases of both
levels (lane flow of 5bf1e85, top flow of 9abc02c, `runs/make_signoff.rst`).

| check | result |
|---|---|
| scan shift simulation, lane | 4 of 4 chains pass (2,251 to 2,252 flops a chain) on the routed netlist |
| scan shift simulation, top | 24 of 24 chains pass on the routed top with the routed lanes |
| four-state reset check | pass |
| target checks, lane | 5 of 5 pass: 53.1% utilisation, 0.500 aspect, 0.7% SLVT, pin sides and order |
| target checks, top | 6 of 6 pass: 55.0% utilisation, 1.135 aspect, channels 9.74 to 9.79 um, 0.6% SLVT, pin sides and order |
| flat timing, SS func | setup -18.6 ps (the lanes' boundary decoder loop), hold +13.0 ps; into and out of the lanes +74.6 and +145.8 ps setup, +52.0 and +68.5 ps hold |
| flat timing, SS shift | setup met, hold +24.4 ps; 10,527 register clock pins behind clock gates untimed (see Open items) |
| flat timing, FF func | setup +182.0 ps, hold -8.0 ps (the top's `clk_cfg` to `clk_core` paths); into and out of the lanes +11.8 and +28.4 ps hold |
| flat timing, FF shift | setup met, hold -8.0 ps (same paths) |

Flat timing reads both levels' final netlists and extracted SPEF. Each net across a lane's
edge gets both halves of its parasitics, the top's read first, and the run fails if a
driver with loads is left without parasitics or reaches only part of them. Before that
order was fixed, the check gave those nets only the lane's half and read up to 33 ps too
little hold slack out of the lanes (`runs/top_route.rst`).

## Open items

- **Top timing and slew.** After routing, 14 endpoints from `access_wdata` (`clk_cfg`) into
  `u_regfile.desc_new` (`clk_core`) miss hold by up to 8.0 ps at FF, because the `clk_cfg`
  registers sit 42 ps ahead of the `clk_core` mean after extraction, and 74 pins stand over
  the 320 ps slew limit at SS (16 of them placement repair buffers, 431 ps the worst), which
  the global-route repair did not see with its estimate. Both are listed in `tb/pending`.
- **Lane abstract at the top.** The top was placed and routed against the placed lane's
  abstract, whose obstructions start 0.34 um above the routed lane's, and sign-off's
  `macros` check fails on it. The top's flow reads `views_place/lzc_lane.lef` at every stage;
  the next top build must read the routed abstract, from the floorplan on.
- **Top clocks.** 3 of 704 port registers sit up to 59 ps from the clock's mean arrival
  (bar 45.5 ps), and two clock pins of `u_noc_write.crossing_q` reach 77 ps of clock slew at
  TT (bar 60 ps). Both stand in `tb/pending`.
- **Top `levels` check.** It needs the lane's own sign-off report on the same GDS, which the
  stopped run in `make signoff` had emptied. The lane's new whole run ends OPEN, and with it
  `levels` alone (`--only levels`) reads OPEN at the top. No whole run of the top has been
  made since.
- **ECO routing.** The ECO stage's repair closed the lane (+0.2 ps setup, +10 ps hold, one
  buffer for the far loads of the slow net), but its routing laid new wires over the
  routed lane (2,961,660 violations). A probe showed that the detailed router lays every net
  again from its guides in a new session, so an ECO needs every signal wire destroyed after
  the incremental global route, at the cost of a full detailed route (1 h 48 min for the
  lane, 2 h 28 min for the top). It is switched off (`ECO_REPAIR = 0`) until then
  (`runs/lane_route.rst`).
- **Lane timing and slew.** The routed lane misses setup by 18.6 ps on 7 endpoints of the
  boundary decoder's pointer loop, and 29 loads of one net reach 338 ps of slew at FF
  (limit 320 ps). Both wait for the ECO.
- **Lane netlist against the RTL.** Sign-off's `rtl` check finds registers whose next states
  differ from the RTL (`expand_pb_write_data[8]` to `[15]` among them) and macro inputs that
  differ, while the final netlist equals the synthesised one and the bench passes on both
  netlists. Synthesis merged the entries of unpacked arrays into wide memory words, so the
  netlist names an array's flops by word and bit (`u_boundary_decoder.buffer[0][100]`) where
  the RTL reading names them by entry and bit (`buffer[12][4]`), and 1,612 RTL registers
  find no partner. `memory -nowiden` ahead of `synth` keeps the RTL's indexing in a small
  reproduction; it goes into the synthesis script with the next rebuild of both levels
  (`runs/lane_route.rst`). The top's `rtl` check passes.
- **`make signoff` from an empty build folder.** The clean checkout's `make signoff` took
  every stage over by its content stamps. A rebuild from nothing would take about nine
  hours and has not been made. The run's two sign-off runs were stopped by the kernel
  when they ran side by side, so the script now runs them one after the other; the lane's
  whole run of this database is the one in `runs/lane_signoff.txt`.
- **Top tree depth and balance.** The top's registers sit about 530 ps into the tree after
  extraction (467.8 to 591.6 ps, 123.8 ps of skew), and 12,863 hold buffers went in after
  the tree. The tree stage balances with placement parasitics, which put the register tree
  about 55 ps early against global-route parasitics. The tree and global-route stages still
  read the SDC before parasitics, so their port budgets count from a register about 55 ps
  late; the tree hook of the top, the final stage and the ECO stage read it again
  afterwards (`runs/top_route.rst`).
- **Lane views.** The lane's Liberty view has one table per output arc for early and late
  alike, so the top's hold repair and sign-off read about 7 ps more hold slack out of the
  lanes than flat timing does (`runs/top_route.rst`).
- **Mutants.** The top catches 24 of 30 against 26 needed, and its row stands in
  `tb/pending`. The lane catches 27 of 30 since the crafted run holds paced expand pages to
  the 580-cycle target (`runs/mutants.rst`).
- **Expand rate of some legal streams.** A probe page of 20-byte records (a literal run of
  4 or 5 bytes and two matches of 7 to 10 bytes) took 629 cycles to expand, over the
  580-cycle target, although every opcode writes at least 4 bytes, which the plan's
  throughput rule holds to 8 bytes a cycle. Whether the project's encoder writes such
  pages has not been checked; its workload pages take at most 564 cycles
  (`runs/mutants.rst`).
- **A crafted compress page takes 2,215 cycles.** In the crafted bench run, one page of
  the crafted set (tag 8, lane 3, run on 52daa7e's RTL) took 2,215 cycles, over the
  2,200 of the specification. Every workload page meets the target. The cause has not
  been analysed, and the bench does not judge crafted pages against the target.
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
- **Target check.** It prints clock latency, skew and the lanes' balance as figures and
  judges none of them, and its balance figure adds the lane's insertion from the lane's own
  session, which puts the lanes about 30 ps later than flat timing does (`runs/make_signoff.rst`).
- Not started: the late change (ECO) revision, whose rules stand in `doc/plan.rst`.

## Running it

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11 and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, run by CI: both levels' bench and mutants through `signoff`, the lane through global placement, `signoff run --early` on both levels, the floorplan check and the four-state reset check, each with its deliberate failure |
| `make signoff` | both levels to GDS, `signoff run` on `lzc_lane` then `lzc_top` (one after the other, about 10 and 15 GB), the scan shift simulation, the four-state check, flat timing and the target checks (`scripts/signoff_all.sh`) |
| `make lane-STAGE`, `make top-STAGE` | one level up to a stage (synth, floorplan, place_gp, place_repair, place, cts, grt, route, eco, final, gds, views), one database a stage under `build/flow/` |
| `tests/run_bench.sh` | builds the top-level bench with Verilator and runs its twelve runs |
| `tests/xcheck.sh` | the four-state reset check in Icarus Verilog |
| `python3 -m unittest discover -s tests/model` | the reference model's tests (they also regenerate the cases and compare) |

`build/` holds every result and is not committed, so `make` rebuilds each one from the
committed files. A stage reruns when the content of its inputs or settings changes.

## Repository

| folder | content |
|---|---|
| `doc/` | `plan.rst` (the specification as built: encoder rules, budgets, floorplan and clocking), `interface.rst` (ports, registers, formats, resets and ordering), `design_review.rst` (review findings and the runs that cover them) |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the partition, `top/` the top level, `models/` behavioural models of the two kit macros |
| `model/` | the reference model (LZVN encoder and decoder, the top's rules) and the case generator |
| `tb/`, `tests/` | the top-level bench and its known misses, the generated cases, the unit benches, the model's tests, the four-state check and the fault tests of the project's checks |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | the Tcl flow library, per-block settings, floorplan, power-grid and clock scripts, and the pin order |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks (floorplan and final targets, flat timing, scan shift simulation), outline derivation, layout pictures |
