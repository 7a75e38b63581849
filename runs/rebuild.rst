Rebuild of both levels from an empty build folder
=================================================

The machine that held the build of b7445ed was replaced, so both levels were built
again from an empty build folder in a clean clone: ``make lane NUM_CORES=12`` on 571ed67
(RTL of 81bda48, flow of b7445ed), then ``make top NUM_CORES=12`` with the scan restitch
fix of a25db3b. The runs of b7445ed on the replaced machine are summed up at the end.

Lane
----

The lane took 1 h 53 min from synthesis to its timing views. Synthesis gave the same
81,735 cells as before, and placement, tree and global route gave the same slack to the
hundredth of a ps. Detailed routing took 44 min at 12 threads (28.3 GB peak) and ended
with 0 violations and 0 antenna faults. Its result differs a little from the route at 10
threads, so the ECO stage read -6.66 ps where it had read -6.12 ps, and two threshold
voltage swaps in place closed it.

=============================  ===========  ===========
stage                          setup (SS)   hold (FF)
=============================  ===========  ===========
clock tree                     -2.01 ps     +10.01 ps
global route                   +2.70 ps     +10.00 ps
ECO input (extracted)          -6.66 ps     +5.33 ps
final (2 swaps)                +0.35 ps     +5.33 ps
=============================  ===========  ===========

``signoff run signoff/lzc_lane.toml -j 4 --record`` on the same clone ended
``SIGNOFF OPEN lzc_lane: 27 passed; open: mutants`` (``runs/lane_signoff.txt``). Slack,
DRC, LVS, equiv, rtl, gatesim and the bench with the merged mutant tests all pass. The
mutants check caught 25 of 30 with that bench. A second whole run on the same products at
e4f9be7, with the twin-page tests of 7e70942, ended ``SIGNOFF PASS lzc_lane: 28 passed``
(mutants 26 of 30). Own checks on the final products: scan shift 4 of 4 chains (2,255 and 2,256
flops a chain, 105 s) and the lane's target check 5 of 5 (54.4% of the core after
routing, 6.0% SLVT).

The setup margin of 0.35 ps is thin, and it moved by 1 ps between two routes of the same
database at different thread counts.

Top netlist fault
-----------------

On the replaced machine, sign-off's equivalence check of the routed top found 9 of 12,330
registers whose next state differed from the synthesised netlist, all fed by NoC read
data bits 17, 188 and 251, and the gate-level simulation of the final netlist failed every
run. We ran the equivalence check alone on each saved database of the top's stages and on
databases saved between the steps of the tree stage:

==============================================  ==========
database                                        equiv
==============================================  ==========
``3_place.odb``                                 pass
``4_0_tree.odb`` (tree built)                   pass
after the branch balance                        pass
after the scan restitch in tree order           9 registers differ
``4_cts.odb`` (after setup and hold repair)     9 registers differ
==============================================  ==========

A pin-by-pin comparison of the last good and the first bad database showed the cause. The
placement repair had put long-wire buffers on nets that carry a chain's last flop both
to ``scan_out`` and to functional loads (``u_noc_read.beat_data[17]`` drives
``wire9502``, whose output feeds the scan-out path and a gate of the read data path). The
restitch walked back from ``scan_out`` through every buffer and moved the input of
``wire9502`` to the new last flop of the chain, so the functional load took scan data.
The walk now stops at the first net with any other load (a25db3b). With that fix the
tree stage's database passes the equivalence check, and its slack is unchanged (-19.12 ps
setup, +4.73 ps hold after repair).

Top reset path
--------------

The tree stage already leaves -19.1 ps on one endpoint, ``rst_core_n`` to
``g_path[0].u_lane_port.busy``, and repair cannot move it. The path report shows why.
Synthesis shares one AND2 for the term ``rst_core_n && core_reset_n`` among every flop
that the raw reset must clear at its first edge, and that gate sits at (329, 402) um
among its other loads in the north of the spine. The path runs from the pin at
(0, 277) east and 125 um north to the gate, then 146 um south again to the lane port's
flops at y = 256, so the reset crosses about 300 um more than the straight way. The
resizer sizes and buffers the path but does not move or split the shared gate. This is
not fixed yet.

Top
---

``make top NUM_CORES=12`` built the top from an empty top folder around the rebuilt lane:
synthesis to the tree stage on the flow of 571ed67, which showed the netlist fault below,
and the tree stage again with the fix of a25db3b, then global route, detailed route, the
ECO, the final stage, GDS and views. The fixed tree stage took the same figures as
before the fix (-19.12 ps setup, +4.73 ps hold, 1,113 hold buffers), and global route
ended at +5.62 ps setup and +4.23 ps hold with 133 more hold buffers. Detailed routing
took 45 min at 12 threads (23.2 GB peak, 0 violations). The ECO stage read -24.1 ps
setup, -3.7 ps hold and 6 slew pins with extracted parasitics, closed none of them in
place, added 6 far-load buffers and 18 hold buffers, and routed every signal net again
(44.5 min, 27.5 GB peak, 0 violations, 0 antenna faults).

=====================================  ==================================================
figure (final, extracted)              value
=====================================  ==================================================
setup at SS                            -26.2 ps (``rst_core_n`` to lane port 0's busy
                                       flop), -3.2 ps (``access_write`` to a register
                                       file clock gate), TNS -29.3 ps
hold at FF                             -1.4 ps (one endpoint, from
                                       ``u_noc_write.crossing_q[119]``)
slew at SS                             46 pins over 320 ps, worst 714 ps at the inputs of
                                       the ECO's far-load buffers
sign-off ``equiv``, ``gatesim`` alone  pass (6 of 6, 24 of 24)
scan shift simulation                  24 of 24 chains
target check                           8 of 10: skew 98.4 ps (limit 60), 3,098 hold
                                       buffers (limit 3,000) fail
flat timing                            SS setup -38.9 ps on ``rst_core_n`` paths, FF hold
                                       +1.0 ps, lanes within +11.9 to +26.7 ps of the
                                       top's register mean
=====================================  ==================================================

The far-load buffers made slew worse. Each was placed at the centre of its net's far
loads, so the long wire now sits ahead of the buffer and its input reads 470 to 714 ps.
The whole sign-off run of the top was not made, since slack and electrical would fail.

Runs of b7445ed on the replaced machine
----------------------------------------

The lane reached +1.35 ps setup and +4.98 ps hold (three swaps) and its sign-off run with
the bench of that commit ended SIGNOFF OPEN on mutants only. The top took 1,276 hold
buffers and ended at -25.2 ps setup on the reset path above and -1.3 ps hold on lane 0's
``rst_core_n`` pin, after a full ECO reroute. Its sign-off run failed equiv and gatesim on
the netlist fault above.
