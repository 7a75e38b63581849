# Burzil-LZC

Burzil-LZC compresses and expands 4 KB memory pages in the LZVN format for the swap
accelerator of a phone application processor. It is built in ASAP7 for 1.1 GHz as one top
level, `lzc_top`, which holds four copies of a hardened lane partition, `lzc_lane`, four
256x256 staging SRAMs and the logic that moves pages between a 256-bit AXI4 NoC port and the
lanes. Each lane compresses or expands one page at a time with ten 128x64 register-file
macros. Software queues descriptors and collects completions over a 32-bit AXI4-Lite port.

![lzc_lane after routing](runs/lzc_lane_routed.png)

The picture shows the routed `lzc_lane` (M1 to M6, from its GDS, flow of 5bf1e85,
`runs/lane_route.rst`): the ten register-file macros (four in each column along the west and
east edges, and the two hash-table banks at the south edge), and the pins on the north edge. The
placed top is pictured in `runs/lzc_top_placed.png`.

**Status: not signed off.** The lane is routed, filled, extracted and streamed to GDS,
and whole `signoff run`s of it end SIGNOFF OPEN: 23 checks pass (DRC, LVS, routing, IR
drop and equivalence among them), and setup, slew, the `rtl` check and mutants stand open
in `tb/pending` (`runs/lane_signoff.txt`, recorded in `runs/signoff.csv`). The top has no routed database in
this pass: the top built from the RTL before the freeze was routed globally and its detailed
routing was stopped, and the frozen RTL's top reached global routing at -3.5 ps of setup and
+10.0 ps of hold. RTL freeze is declared below. Each figure below names the commit or run that
made it.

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
| mutants, top and lane | 24 and 25 of 30, control 16 and 18 of 20 | CI on 2ea7824, `runs/mutants.rst` |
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
| mutants caught, all modules | 26 of 30 | top 24, lane 25 | `runs/mutants.rst` |
| mutants caught, control logic | 14 of 20 | top 16, lane 18 | `runs/mutants.rst` |
| cells a lane | about 26,000 (estimate) | 77,411 after synthesis, 76,485 standard cells routed | `runs/lane_route.rst` |
| top's own cells | about 16,000 (estimate) | 39,039 after synthesis (frozen RTL) | `runs/top_route.rst` |
| lane outline and utilisation | 1:2, 50% at the start | 111.3 x 221.7 um (1:2), 49.9% | `runs/outline.rst` |
| top outline and utilisation | 1:1 to 1.2:1, 54% at the start | 497.3 x 437.7 um (1.14:1), 54.0% | `runs/outline.rst` |
| lane timing, routed and extracted | setup and hold met | -18.6 ps setup (7 endpoints of the boundary decoder's pointer loop), +4.5 ps hold, 29 pins over the FF slew limit | `runs/lane_route.rst` |
| lane routing | no DRC or antenna violation | 0 router violations, 0 antenna violations; sign-off's DRC, LVS and routing checks pass | `runs/lane_route.rst` |
| lane IR drop | at most 0.6% a rail inside the lane | passes (static, supplies at the lane's M6 pins) | `runs/lane_route.rst` |
| lane sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass; `rtl`, `slack` (setup), `electrical` (slew) and `mutants` open | `runs/lane_signoff.txt` |
| top timing, placed (frozen RTL, ideal clocks) | WNS within 5% of 909 ps (-45 ps) | +1.8 ps setup, +11.2 ps hold | `runs/top_route.rst` |
| top timing after its tree (frozen RTL) | setup and hold met | +1.4 ps setup, -32.5 ps hold (12,839 hold buffers) | `runs/top_route.rst` |
| top timing after global routing (frozen RTL) | setup and hold met | -3.5 ps setup (1 endpoint), +10.0 ps hold, no overflow, 72 scan-enable pins over the slew limit | `runs/top_route.rst` |
| top routing, GDS, sign-off | as specified | not reached: the detailed routing of the pre-freeze top was stopped | `runs/top_route.rst` |
| lane clock insertion | stated, balanced at the top | 330.0 ps mean at SS in the lane's own session (9,007 flops within 31.0 ps); lanes' registers 66 to 90 ps ahead of the top's in flat timing | `scripts/check_targets.sh`, flat timing (below) |
| SLVT share of cells | at most 32% | lane 0.7% (routed), top 0.6% (frozen RTL, globally routed) | `scripts/check_targets.sh` |
| channels between lanes | at most 10 um | 9.74 to 9.79 um | `scripts/check_targets.sh` on the placed top |

## Own checks of this pass

The checks that `signoff` does not make ran on the routed lane (flow of 5bf1e85) and on
the frozen top's globally routed database in `build/flow_frozen` (flow of 289740f), since
no routed top exists yet.

| check | result | run |
|---|---|---|
| scan shift simulation, lane | 4 of 4 chains pass (2,251 to 2,252 flops a chain) on the routed netlist | `scripts/scan_sim.py lane build/flow/lzc_lane/6_final.v` |
| scan shift simulation, top | 24 of 24 chains pass on the frozen top's global-route netlist with the routed lanes | `scripts/scan_sim.py top` |
| four-state reset check | pass, in CI on 2ea7824 and later | `tests/xcheck.sh` |
| target checks, lane | 5 of 5 pass: 53.1% utilisation, 0.500 aspect, 0.7% SLVT, pin sides and order | `scripts/check_targets.sh lzc_lane` |
| target checks, top | 6 of 6 pass: 55.0% utilisation, 1.135 aspect, channels 9.74 to 9.79 um, 0.6% SLVT, pin sides and order | `scripts/check_targets.sh -e lzc_top build/flow_frozen/lzc_top/5_1_grt.odb` |
| flat timing, SS func | setup -55.5 ps (`sts_lane_busy` outputs), hold at SS -46.7 ps out of the lanes; into the lanes +52.0 ps setup, +69.9 ps hold | `scripts/flat_timing.sh` |
| flat timing, SS shift | setup met, hold -10.3 ps; 10,527 register clock pins behind clock gates untimed (see Open items) | `scripts/flat_timing.sh` |
| flat timing, FF func | setup +70.9 ps, hold -49.1 ps (TNS -9.8 ns) out of the lanes; into the lanes +31.6 ps hold | `scripts/flat_timing.sh` |
| flat timing, FF shift | setup met, hold -42.4 ps out of the lanes | `scripts/flat_timing.sh` |

Flat timing read the frozen top's netlist with parasitics that the flow estimated from
its global routes, and the lanes' routed netlists with their extracted SPEF. The lanes'
registers sit 66 to 90 ps ahead of the top's, because the top's tree was balanced to the
lane's views after its tree (321.6 ps of insertion) instead of the routed lane's. So paths
out of the lanes miss hold, and the next top tree must be balanced to the routed lane's
views. The target check of the top printed the lanes' pins at about 2,630 ps on that
database, against 261 to 285 ps read with global-route parasitics in the flow; it prints
the lane balance as a figure and does not judge it, so it passed. That is a weakness of
the check, not yet mended.

## Open items

- **Top not routed in this pass.** The top built from the RTL before the freeze was routed
  globally (-178.9 ps setup) and its detailed routing was stopped in its second pass,
  after 2 h 7 min for the first with 17,501 violations at 4 threads, when it could not end
  in the session (`runs/top_route.rst`). The frozen RTL's top was placed, given its tree and
  routed globally (-3.5 ps setup, +10.0 ps hold). So this pass has no routed top, no top GDS and no
  `signoff run` of the top; flat timing and the top's scan shift simulation ran on the
  frozen top's globally routed netlist, with estimated parasitics for the top.
- **`make signoff` end to end.** Each stage ran from `make` in this checkout, but no run
  of `make signoff` from a clean checkout to both GDS has been made.
- **Lane timing and slew.** The routed lane misses setup by 18.6 ps on 7 endpoints of the
  boundary decoder's pointer loop, and 29 loads of one net reach 338 ps of slew at FF
  (limit 320 ps). The ECO stage repaired both with extracted parasitics, but its
  incremental detailed routing laid new wires over the routed lane (2,961,660 violations,
  6,685 broken nets), so it is switched off (`ECO_REPAIR = 0`) until that is found
  (`runs/lane_route.rst`). An ECO's routing also needs about 32 GB.
- **Lane netlist against the RTL.** Sign-off's `rtl` check could not match 1,622 of the
  routed lane's registers to RTL registers by name and found 48 whose next states differ
  (`expand_pb_write_data[8]` to `[15]` among them), while the final netlist equals the
  synthesised one and the bench passes on both netlists. The cause has not been analysed
  (`runs/lane_route.rst`).
- **Lane clock balance at the top.** The top's tree was balanced to the lane's views after
  the lane's tree, and the routed lanes' registers sit 66 to 90 ps ahead of the top's in
  flat timing, so paths out of the lanes miss hold by up to 49.1 ps at FF (see Own checks).
- **Top hold and scan enable.** The frozen top's tree needed 12,839 hold buffers and left
  -32.5 ps of hold after the tree stage, +10.0 ps after global routing. Its scan enable
  tree is a constant net in func mode, which `repair_design` skips, so 72 scan-enable pins
  stand over the 320 ps slew limit after global routing.
- **Top tree depth.** The top's registers sit about 575 ps into the tree, to match the
  lanes' pins plus their insertion, and a port path loses about 60 ps to OCV on it. The
  tree and global-route stages still read the SDC before parasitics, so their port
  budgets count from a register about 55 ps late; the final and ECO stages read it after
  extraction (`runs/top_route.rst`).
- **Mutants.** 24 of 30 at the top and 25 of 30 in the lane, against 26 needed; both rows
  stand in `tb/pending` (`runs/mutants.rst`).
- **A crafted compress page takes 2,215 cycles.** In the crafted bench run, one page of
  the crafted set (tag 8, lane 3, run on 52daa7e's RTL) took 2,215 cycles, over the
  2,200 of the specification. Every workload page meets the target. The cause has not been analysed, and the bench does not judge crafted pages
  against the target.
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
- Not started: the late change (ECO) revision, whose rules stand in `doc/plan.rst`.

## Running it

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11 and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, run by CI: both levels' bench and mutants through `signoff`, the lane through global placement, `signoff run --early` on both levels, the floorplan check and the four-state reset check, each with its deliberate failure |
| `make signoff` | both levels to GDS, `signoff run` on `lzc_lane` then `lzc_top`, the scan shift simulation, the four-state check, flat timing and the target checks (`scripts/signoff_all.sh`) |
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
