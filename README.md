# Burzil-LZC

Burzil-LZC compresses and expands 4 KB memory pages in the LZVN format for the swap
accelerator of a phone application processor. It is built in ASAP7 for 1.1 GHz as one top
level, `lzc_top`, which holds four copies of a hardened lane partition, `lzc_lane`, four
256x256 staging SRAMs and the logic that moves pages between a 256-bit AXI4 NoC port and the
lanes. Each lane compresses or expands one page at a time with ten 128x64 register-file
macros. Software queues descriptors and collects completions over a 32-bit AXI4-Lite port.

![lzc_top after detailed placement](runs/lzc_top_placed.png)

The picture shows `lzc_top` after detailed placement (commit ae2cd96, `runs/place_final.rst`): the four lanes in a row
on the south edge, the input staging pair in the west half of the spine and the output pair
in the east half, the top's own cells in grey and the signal pins in red on the north edge.

**Status: not signed off.** The RTL, the reference model and the self-checking bench are
complete and the bench passes. Both levels have been placed (the lane meets timing, the top does not), and no level has been routed. No
whole `signoff run` has been made yet, and RTL freeze has not been declared.

## Targets and results

Bench figures come from the eleven runs of the top-level bench on commit ae2cd96
(`tests/run_bench.sh`, and `signoff run --only lock,design,bench` in CI). Placement
figures come from the runs named in the last column, all at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 27 ps of setup uncertainty, before clock tree synthesis.

| target | specification | measured | run |
|---|---|---|---|
| compress time a page, longest in the workload | under 2,200 cycles | 2,164 | bench `+test=workload` |
| expand time a page, longest in the workload | under 580 cycles | 564 | bench `+test=workload` |
| 3-byte-match stream (another encoder's, listed) | no target | 701 cycles | bench `+test=short_matches` |
| bench runs | all pass | 11 of 11 | bench |
| mutants caught, all modules | 85% | top 76.7%, lane 83.3% | `runs/mutants.rst` |
| mutants caught, control logic | 70% | passes at both levels | `runs/mutants.rst` |
| cells a lane | about 26,000 (estimate) | 77,411 after synthesis, 74,269 placed | `runs/place_final.rst` |
| top's own cells | about 16,000 (estimate) | 38,313 after synthesis, 38,879 placed | `runs/place_final.rst` |
| lane outline and utilisation | 1:2, 50% at the start | 111.3 x 221.7 um (1:2), 49.9% | `runs/outline.rst` |
| top outline and utilisation | 1:1 to 1.2:1, 54% at the start | 497.3 x 437.7 um (1.14:1), 54.0% | `runs/outline.rst` |
| clk_core 1.1 GHz at SS, lane, placed | WNS within 5% of 909 ps (-45 ps) | -2.0 ps (TNS -2.6 ps), met | `runs/place_final.rst` |
| clk_core 1.1 GHz at SS, top, placed | WNS within 5% of 909 ps (-45 ps) | -179.0 ps, missed | `runs/place_final.rst` |
| SLVT share of cells | at most 32% | lane 0.07%, top 0.94% | placement runs |
| channels between lanes | at most 10 um | 9.74 to 9.79 um | `runs/top_place.rst` |
| clk_cfg, hold at FF, shift mode, routing, IR drop, DRC, LVS | as specified | not measured yet | none |

`DECODE_OPS` is 2, the value whose lane comes nearest the estimated 26,000 cells
(`runs/decode_ops.rst`).

## Open items

- **Size.** The lane is about three times the specification's estimate of 26,000 cells
  (77,411 after synthesis, 74,269 placed), mostly flops in the expand and compress engines, so its outline is sized
  from the netlist at the specification's ratios instead of the plan's 78 x 156 um, and the
  top grows with it (`runs/outline.rst`). The compress engine was cut from 22,971 to 17,017
  cells and the expand engine from 38,752 to 36,277; both are still over their budgets.
- **Top timing at placement.** The top misses by 134 ps beyond the -45 ps target
  (-179.0 ps). Its failing paths start at input ports: `rst_core_n`, which arrives 360 ps
  into the cycle and still passes 19 to 20 levels of the cfg bridge's response logic, and
  the lane 3 scan input, which crosses the die unregistered. Between registers the top was
  within the target (`runs/top_place.rst`). The next fixes are a registered core reset for
  the bridge's response registers and a scan input stage next to the lanes.
- **Mutants.** 23 of 30 at the top and 25 of 30 in the lane, against 26 needed. Several
  survivors change nothing that the assembled top can show (`runs/mutants.rst`); both rows
  stand in `tb/pending`.
- **cfg bridge at the start of a core reset.** The cfg ready outputs are flops on
  `clk_cfg`, so one access can still be taken at the first `clk_cfg` edge after `rst_core_n`
  falls. It is answered SLVERR after the reset, as `doc/interface.rst` states, but strictly
  no port should accept a transfer while the logic behind it is in reset.
- **Not started:** clock trees, routing, GDS, the lane's routed views, a whole `signoff run`
  of either level, coverage, flat timing, the scan shift simulation, the four-state Icarus
  check at the top level, IR drop, and the late change (ECO) revision, whose rules stand in
  `doc/plan.rst`.
- `check_placement` reports the end caps of the rows that tapcell cuts around the macros as
  outside the placer's rows, at both levels (`runs/lane_place.rst`).

## Running it

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, Python 3.11 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, run by CI: both levels' bench and mutants through `signoff`, the lane through global placement, `signoff run --early` on both levels, and the floorplan check with its deliberate failure |
| `tests/run_bench.sh` | builds the top-level bench with Verilator and runs its eleven runs |
| `python3 -m unittest discover -s tests/model` | the reference model's tests (they also regenerate the cases and compare) |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases/` |
| `make lane-place`, `make top-place` | each level through detailed placement, one database a stage under `build/flow/` |
| `signoff run signoff/lzc_lane.toml`, `signoff run signoff/lzc_top.toml` | sign-off of each level |

`build/` holds every result and is not committed, so `make` rebuilds each one from the
committed files.

## Repository

| folder | content |
|---|---|
| `doc/` | `plan.rst` (the specification as built: encoder rules, budgets, floorplan and clocking), `interface.rst` (ports, registers, formats, resets and ordering), `design_review.rst` (review findings and the runs that cover them) |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the partition, `top/` the top level, `models/` behavioural models of the two kit macros |
| `model/` | the reference model (LZVN encoder and decoder, the top's rules) and the case generator |
| `tb/`, `tests/` | the top-level bench and its known misses, the generated cases, the unit benches and the model's tests |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | the Tcl flow library, per-block settings, floorplan and power-grid scripts, and the pin order |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan targets, outline derivation, layout picture |
