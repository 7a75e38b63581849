Coverage of the top-level bench
===============================

The top-level testbench (``tb/lzc_tb.sv``) drives ``lzc_top`` from its ports, and the
lane is measured through the same bench as ``dut.u_lane0`` to ``u_lane3``. Sign-off's
coverage check counts lines and branches of the RTL over all runs together, with a bar of
90% of each at each level. The top's figure includes the four lanes, since a module's
instances count as one. All runs below are on the RTL of commit 52daa7e::

    signoff run signoff/lzc_top.toml --only lock,design,bench,coverage --out build/signoff-bench3-top-cov
    signoff run signoff/lzc_lane.toml --only lock,design,bench,coverage --out build/signoff-bench3-lane-cov

The runs after the bench change wrote to ``build/signoff-bench3-top-cov2`` and
``build/signoff-bench3-lane-cov2``.

Figures
-------

========= ========================= ======================== ======================== =========================
level     bench                     lines                    branches                 run
========= ========================= ======================== ======================== =========================
lzc_top   11 runs, before           99.51% (2,435 of 2,447)  98.06% (1,010 of 1,030)  signoff-bench3-top-cov
lzc_top   12 runs, with crafted     99.59% (2,437 of 2,447)  98.54% (1,015 of 1,030)  signoff-bench3-top-cov2
lzc_lane  11 runs, before           99.41% (1,679 of 1,689)  97.45% (689 of 707)      signoff-bench3-lane-cov
lzc_lane  12 runs, with crafted     99.41% (1,679 of 1,689)  97.88% (692 of 707)      signoff-bench3-lane-cov2
lzc_top   12 runs, RTL of 2ea7824   99.60% (2,480 of 2,490)  98.56% (1,028 of 1,043)  noc_inputs/signoff-cov
========= ========================= ======================== ======================== =========================

Both levels were above the bar before the change. The crafted run and the longer hold of
the full completion queue in the queue_full run reached these points for the first time:

* ``lzc_cost_selector.sv`` lines 98 and 134, a match of 35 to 37 bytes from more than
  1,535 bytes back, which goes out as ``med_d`` carrying M - 4 bytes and a 4-byte
  continuation.
* ``lzc_packer.sv`` line 482, a continuation of 272 to 274 bytes, which is split into
  M - 4 and 4 bytes.
* ``lzc_cfg_bridge.sv`` line 115, a core reset of one ``clk_core`` cycle that catches a
  read the bridge has already handed to the core.
* ``lzc_dispatcher.sv`` line 322, a lane that has finished its page and waits for room in
  the full completion queue.

What is not reached
-------------------

The 15 branch points left are the same at both levels, and every one of them is a wait
that the assembled top never asks for.

* The lane's output hold register (``lzc_lane.sv`` lines 162 to 179) and the packer's
  stalled stages (``lzc_packer.sv`` lines 504, 561, 613 and 667) act only when the lane's
  ``dst_ready`` is low. The top's output gearbox takes a word in every cycle, with one beat
  in four cycles for each lane and two lanes on a staging macro, so ``dst_ready`` stays high
  in every run.
* The lane control's waits (``lzc_lane_ctrl.sv`` lines 122, 148, 195 and 201) are a page
  that finishes with input words still due, an expand page that finishes short of 512
  output words, and a response that is not taken at once. The engines take the whole
  input and send all 512 words before they report done, even for a stream that fails at
  its first opcode with 4,064 bytes still to come (crafted run), and the top's response
  slice takes a response in the cycle it is offered.

These could be reached with a bench of the lane alone, which sign-off does not run here.

Run time
--------

The twelve runs take 9.7 s together with ``tests/run_bench.sh`` (``BENCH_THREADS=3``,
``BENCH_BUILD=build/bench3/bench``), the crafted run 1.6 s of it. Sign-off's
``rtl_simulation_s`` went from 6.98 s to 8.08 s at the top and from 6.93 s to 8.26 s at the
lane. The Verilator build of the bench took 10 minutes in that session.
