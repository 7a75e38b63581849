Rebuild of both levels on b7445ed (replaced machine)
====================================================

.. note:: The runs below were made on a machine that was replaced before their commits
   reached main. Their files went in unchanged: the flow as b7445ed, the late change as
   ab808a5 and the mutant tests as 571ed67, so this record names those commits.

Both levels were built again in a clean clone of b7445ed (RTL of 81bda48, flow of
b7445ed) with ``make lane`` and then ``make top`` at 10 threads. The lane's
synthesis, floorplan, placement and tree came over from the build of 81bda48 by their
content stamps (same inputs); every stage from global route on ran here.

Lane
----

The lane of 81bda48 had kept -4.51 ps on 51 endpoints at global route, because the
repair there worked on the worst 20% of the 1,089 endpoints that global-route parasitics
read as failing (-43.1 ps). The global-route stage now repairs every failing endpoint and
aims 5 ps above the stage margin (b7445ed). The ECO stage read 7.6 ps less setup than
global route and closed it with three threshold-voltage swaps in place, so no second
detailed route was needed.

=============================  ===========  ===========
stage                          setup (SS)   hold (FF)
=============================  ===========  ===========
clock tree                     -2.01 ps     +10.01 ps
global route (before)          -4.51 ps     +10.00 ps
global route (b7445ed)         +2.70 ps     +10.00 ps
ECO input (extracted)          -6.12 ps     +4.98 ps
final (3 swaps)                +1.35 ps     +4.98 ps
=============================  ===========  ===========

Detailed routing took 39 minutes at 10 threads (27.5 GB peak) and ended with 0
violations. The lane's target check passes 5 of 5 (54.4% of the core after routing,
6.0% SLVT, clock latency 326.5 to 357.2 ps at SS) and the scan shift simulation passes 4
of 4 chains on the final netlist. The whole sign-off run (``runs/lane_signoff.txt``)
ended SIGNOFF OPEN with 27 checks passed and only ``mutants`` open (listed in
``tb/pending``). That run used the bench of b7445ed, before the mutant tests and the
late change's bench revision were merged.

Top
---

The top was built around the routed lane's views. The tree took 1,112 hold buffers,
global route 128 and the ECO 36 (1,276 in all, 2,727 on the first pass's lanes and 13,309
on the flow of 5ddd8b2). Global route ended at +5.62 ps setup and +4.70 ps hold with no
overflow. Detailed routing took 38 minutes at 10 threads (0 violations). The ECO stage
read -23.9 ps setup, -16.0 ps hold and 6 slew pins with extracted parasitics; the swaps
did not move setup, so it added buffers and routed every signal net again (39 minutes,
0 violations).

The final stage reads -25.2 ps setup at SS and -1.3 ps hold at FF, each on one endpoint,
and both on the core reset input:

* setup from ``rst_core_n`` to ``g_path[0].u_lane_port.busy``, 579 ps of buffers from the
  pin across the die after its 200 ps input budget,
* hold from ``rst_core_n`` to lane 0's ``rst_core_n`` pin, which the lane's view asks
  148 ps of hold for.

Not done on the top: flat timing, the scan shift simulation and the target check were not
run on these products. The whole sign-off run of the top was started on the clean clone
of b7445ed; its gate-level simulation of the final netlist fails 12 of 12 runs (expand
pages return DECODE_ERROR and compress streams come out longer than the model's), while
the synthesised netlist passes. Its equivalence check finds 9 of 12,330 registers
whose next state differs from the synthesised netlist, all on NoC read data bits 17, 188
and 251 (``in_write_data``, ``u_noc_read.entry_data`` and four more), with ``scan_en`` at 0.
So a functional connection of those bits was changed after synthesis. The cause has not
been found yet; the stages that rewire nets after synthesis (port buffers, scan
stitching, the restitch in tree order after the tree, and the ECO) are where to look.
