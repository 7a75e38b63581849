# Burzil-LZC

Burzil-LZC compresses and expands 4 KB memory pages in the LZVN format for the swap
accelerator of a phone application processor. It is built in ASAP7 for 1.1 GHz as one top
level, `lzc_top`, which holds four copies of a hardened lane partition, `lzc_lane`, four
256x256 staging SRAMs and the logic that moves pages between a 256-bit AXI4 NoC port and the
lanes. Each lane compresses or expands one page at a time with ten 128x64 register-file
macros. Software queues descriptors and collects completions over a 32-bit AXI4-Lite port.

![lzc_top after detailed placement](runs/lzc_top_placed.png)

The picture shows `lzc_top` after detailed placement (flow of commit c8f5868, `runs/top_clock.rst`):
the four lanes in a row on the south edge, the input staging pair in the west half of the
spine and the output pair in the east half, the top's own cells in grey and the signal pins
in red on the north edge.

**Status: not signed off.** The RTL, the reference model and the self-checking bench are
complete, the bench passes, and coverage is above 90% at both levels. Both levels are placed
within the timing target, and both have their clock trees. The lane has been globally
routed with no overflow. No level has finished detailed routing, no GDS exists, no whole
`signoff run` has been made, and RTL freeze has not been declared.

## Targets and results

Bench figures come from the eleven runs of the top-level bench on commit 52daa7e
(`tests/run_bench.sh`), the same as on ae2cd96. Timing figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty, hold at the fast
corner (FF), each from the run named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| compress time a page, longest in the workload | under 2,200 cycles | 2,164 | bench `+test=workload` |
| expand time a page, longest in the workload | under 580 cycles | 564 | bench `+test=workload` |
| 3-byte-match stream (another encoder's, listed) | no target | 701 cycles | bench `+test=short_matches` |
| bench runs | all pass | 11 of 11 | bench |
| line and branch coverage | 90% each | top 99.5% and 98.1%, lane 99.4% and 97.5% | `runs/coverage.rst` |
| mutants caught, all modules | 26 of 30 | top 23, lane 25 | `runs/mutants.rst` |
| mutants caught, control logic | 14 of 20 | top 16, lane 18 | `runs/mutants.rst` |
| cells a lane | about 26,000 (estimate) | 77,411 after synthesis, 74,534 placed | `runs/lane_clock_route.rst` |
| top's own cells | about 16,000 (estimate) | 38,763 after synthesis, 40,081 placed | `runs/top_clock.rst` |
| lane outline and utilisation | 1:2, 50% at the start | 111.3 x 221.7 um (1:2), 49.9% | `runs/outline.rst` |
| top outline and utilisation | 1:1 to 1.2:1, 54% at the start | 497.3 x 437.7 um (1.14:1), 54.0% | `runs/outline.rst` |
| lane timing, placed (ideal clocks) | WNS within 5% of 909 ps (-45 ps) | +1.6 ps, met | `runs/lane_clock_route.rst` |
| top timing, placed (ideal clocks) | WNS within 5% of 909 ps (-45 ps) | +1.6 ps, met | `runs/top_clock.rst` |
| lane timing after its tree and global routing | setup and hold met | -0.2 ps setup, +9.4 ps hold, no overflow, no slew or capacitance miss | `runs/lane_clock_route.rst` |
| top timing after its tree | setup and hold met | -88.4 ps setup (five clock-gate enables), +8.7 ps hold | `runs/top_clock.rst` |
| lane clock insertion | stated, balanced at the top | 346.6 ps mean at SS (placement RC), 321.6 ps in its view | `runs/lane_clock_route.rst` |
| SLVT share of cells | at most 32% | lane 0.21%, top 0.04% (placed) | placement reports of c8f5868's flow |
| channels between lanes | at most 10 um | 9.74 to 9.79 um | `scripts/check_targets.sh` on the placed top |
| detailed routing, DRC, LVS, antennas, IR drop, GDS | as specified | not reached yet | none |

`DECODE_OPS` is 2, the value whose lane comes nearest the estimated 26,000 cells
(`runs/decode_ops.rst`).

## Open items

- **Routing and sign-off.** The lane's first detailed routing was stopped by the machine
  running out of memory in its third pass, and the lane was then taken through placement
  repair, its tree and global routing twice more, for the port buffers, the scan enable
  trees and the macro clock gates (`runs/lane_clock_route.rst`). Its globally routed
  database meets timing within 0.2 ps and waits for detailed routing; the top waits for
  global routing. No level has a routed database or a GDS yet, so no whole
  `signoff run`, flat timing on final netlists or scan shift simulation of final netlists
  has been made. The flow's stages for them are in place (`make signoff` runs all of it),
  but the routing, fill, GDS and routed-view stages have not yet run to completion.
- **Top clock tree.** The top's register tree is about 590 ps deep before the balancing
  delays, and the clock gates of the NoC engines stand high in it, so their enables miss
  by up to 88 ps after repair. Its registers spread over about 110 ps, and hold repair
  needed 12,305 buffers, most on scan links (`runs/top_clock.rst`).
- **Size.** The lane is about three times the specification's estimate of 26,000 cells, so
  its outline is sized from the netlist at the specification's ratios instead of the
  plan's 78 x 156 um, and the top grows with it (`runs/outline.rst`).
- **Mutants.** 23 of 30 at the top and 25 of 30 in the lane, against 26 needed; both rows
  stand in `tb/pending` (`runs/mutants.rst`).
- **Reset budget.** `rst_core_n` has a 200 ps input budget, set by the project, because the
  pin reaches flops up to 650 um away at the first edge (`runs/top_reset.rst`).
- **cfg bridge at the start of a core reset.** The cfg ready outputs are flops on
  `clk_cfg`, so one access can still be taken at the first `clk_cfg` edge after `rst_core_n`
  falls. It is answered SLVERR after the reset, as `doc/interface.rst` states.
- **Shift-mode timing in the flow.** With `scan_en` held high, OpenSTA passes no rising
  edge through the kit's clock gate, so the flow and the flat timing script leave the
  registers behind each gate untimed in shift mode; sign-off times them.
- `check_placement` reports the end caps of the rows that tapcell cuts around the macros
  as outside the placer's rows, at both levels (`runs/lane_place.rst`).
- Not started: RTL freeze, IR drop analysis of the first placed databases, and the late
  change (ECO) revision, whose rules stand in `doc/plan.rst`.

## Running it

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11 and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, run by CI: both levels' bench and mutants through `signoff`, the lane through global placement, `signoff run --early` on both levels, the floorplan check and the four-state reset check, each with its deliberate failure |
| `make signoff` | both levels to GDS, `signoff run` on `lzc_lane` then `lzc_top`, the scan shift simulation, the four-state check, flat timing and the target checks (`scripts/signoff_all.sh`) |
| `make lane-STAGE`, `make top-STAGE` | one level up to a stage (synth, floorplan, place_gp, place_repair, place, cts, grt, route, final, gds, views), one database a stage under `build/flow/` |
| `tests/run_bench.sh` | builds the top-level bench with Verilator and runs its eleven runs |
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
| `scripts/` | the project's own checks (floorplan and final targets, flat timing, scan shift simulation), outline derivation, layout picture |
