Top rebuilt with split reset gates, mid-wire slew buffers and a final clock balance
===================================================================================

The build machine was replaced again, so both levels were built from an empty build
folder. The lane was built by ``make lane NUM_CORES=12`` on a clean clone of 8003e19 (its
flow and RTL as in 571ed67) and the top by ``make top NUM_CORES=11`` on 84d0969, around
that lane.

Lane
----

The lane came out as on b7445ed's run: global route +2.70 ps setup, +10.00 ps hold; route
0 violations; the ECO closed in place (setup +1.4 ps, hold +5.0 ps, no slew pin), and the
final stage read +1.35 ps setup at SS and +4.98 ps hold at FF. Its whole sign-off run
ended ``SIGNOFF PASS lzc_lane: 28 passed`` (``runs/lane_signoff.txt``). Scan shift
simulation passed 4 of 4 chains and the target check 5 of 5.

Reset gate split
----------------

The reset miss of a25db3b came from one AND2 for ``rst_core_n && core_reset_n`` placed at
(329, 402) um among its loads, 125 um north of the straight way from the west pin to lane
port 0's flops (``runs/rebuild.rst``). The placement stage now runs a hook of the top
(``flow/lzc_top/place_hook.tcl``) after the port buffers and ahead of ``repair_design``.
A combinational gate whose loads, through the buffers behind it, number at least 16 and
spread over more than 150 um loses those buffers, its loads are grouped by 100 um squares,
and each group gets its own copy of the gate at its centre. ``repair_design`` then buffers
each part again. With a 200 um spread the reset AND2 was missed, since its 52 loads span
138 x 191 um; at 150 um, 14 gates qualify::

   split: _42832_ (INVx4_ASAP7_75t_R) reaches 1087 loads over 299 um through 36 buffers; 7 copies
   split: _58092_ (AND2x2_ASAP7_75t_R) reaches 52 loads over 191 um through 7 buffers; 4 copies
   split: 14 gates, 43 copies, 102 buffers removed

The first of these is the inverted ``core_reset_n``. On the lane's placement the hook,
tried in a scratch session, split one gate and changed the placement stage's repair from
-14.4 to -15.1 ps, so it is kept to the top.

=============================  ==========================  ==========================
stage (top)                    a25db3b                     84d0969 (split)
=============================  ==========================  ==========================
placement repair, setup        not recorded                +5.70 ps
tree, after repair             -19.12 ps, +4.73 ps hold    -3.33 ps, +4.70 ps hold
global route, after repair     +5.62 ps, +4.23 ps hold     +6.94 ps, +5.00 ps hold
=============================  ==========================  ==========================

Hold buffers
------------

A trial freed the kit's delay cells (HB1xp67 to HB4xp67, which the platform's ``*xp*``
pattern bars) for hold repair on the lane's tree database at a 20 ps margin. It used
HB4xp67 on 5,713 of 5,766 buffers, so the count hardly fell, and it left hold 10 ps short
of the margin. The delay cells stay barred.

The tree stage of the top inserted 2,934 buffers named ``hold<N>`` (the resizer's line
says 1,112, which counts repaired endpoints), and global route 146 more, 3,080 in all.
Sorted by where each chain of hold buffers starts and ends on the tree stage's database:

=======================================  =======
chain (start to end)                     buffers
=======================================  =======
``noc_rdata`` port to the read engine    768
other ports (cfg address, strobes)       45
register to logic                        1,136
logic to a register's D                  834
logic to logic                           65
register to a scan input                 59
register to logic and a scan input       16
logic to the staging SRAMs' pins         11
total                                    2,934
=======================================  =======

About three buffers stand on each ``noc_rdata`` bit. An input's minimum delay of 0 counts
from the early clock of the register at the mean arrival (the SDC's reference register),
and the capturing register's late clock is derated 5% over the part of the tree that the
two do not share, which is most of its 640 ps. So the count follows the depth of the tree,
as ``runs/top_tree.rst`` found, and no flow setting was changed for it in this run.

Route, ECO and final stage
--------------------------

Detailed routing took 47 min at 11 threads (21.8 GB peak) and ended with 0 violations.
The ECO stage read the routed top with extracted parasitics at -5.14 ps setup (TNS
-60.6 ps), -16.47 ps hold and many pins over the slew limit, almost all of them drivers of
long wires to the lanes' pins. In place it reached +9.8 ps setup and -10.6 ps hold with
100 slew pins. Its repair then sized 16 cells, inserted 2 buffers for slew and 2 far-load
buffers (now half way from the driver), repaired 83 hold endpoints and routed every signal
net again (44 min, 25.8 GB peak, 0 violations, 0 antenna faults).

The final stage read +2.97 ps setup at SS and +0.55 ps hold at FF, with 10 pins 0.1 to
2.0 ps over the 320 ps slew limit. The final hook now takes the driver of each such net
one threshold voltage faster (``flow/lzc_top/final_hook.tcl``), which cleared them with
slack unchanged::

   SLEW: 10 pins over the limit, 2 drivers faster, 0 pins left; setup 3.0 -> 3.0 ps, hold 0.6 -> 0.6 ps

The hook's clock balance then tried to close the register spread, and undid itself::

   BALANCE before: clk_core registers 634.7 to 734.0 ps at SS (skew 99.3 ps), worst setup 3.0 ps (slow), worst hold 0.6 ps (fast)
   BALANCE round 2 (172 swaps): clk_core registers 650.9 to 733.7 ps at SS (skew 82.8 ps), worst setup 2.0 ps (slow), worst hold -8.3 ps (fast)
   BALANCE undone: clk_core registers 634.7 to 734.0 ps at SS (skew 99.3 ps), worst setup 3.0 ps (slow), worst hold 0.6 ps (fast)

A threshold-voltage step gives a tree buffer only a few ps, and delaying the early
registers breaks hold on paths into them, so this step cannot reach 60 ps on this tree.

=====================================  ==========================  ==========================
figure (final, extracted)              a25db3b                     84d0969, final of 00798ac
=====================================  ==========================  ==========================
setup at SS                            -26.2 ps (reset path)       +2.97 ps
hold at FF                             -1.4 ps                     +0.55 ps
pins over the slew limit               46 (worst 714 ps)           0
hold buffers (target 3,000)            3,098                       3,167
clk_core register spread at SS         98.4 ps                     99.3 ps
=====================================  ==========================  ==========================

Own checks
----------

Scan shift simulation passed 24 of 24 chains on the top's final netlist with its lanes.
The target check passed 8 of 10 (skew and hold buffers fail, as above). Flat timing of both
levels read:

======  =====  =============================  =============================
corner  mode   setup                          hold
======  =====  =============================  =============================
SS      func   -9.2 ps (TNS -10.0 ps)         +11.6 ps
SS      shift  met                            +23.5 ps
FF      func   +171.8 ps                      -3.8 ps (one endpoint)
FF      shift  met                            -3.8 ps (the same endpoint)
======  =====  =============================  =============================

The setup miss runs from ``rst_core_n`` to ``ack_error``. The input budget counts from the
reference register at 690.1 ps, and ``ack_error`` is clocked at 578.7 ps. The hold miss runs
from lane 3's ``cmd_ready``, clocked at 389.5 ps at FF, to ``g_path[3].u_lane_port.cmd_in_ready``,
clocked at 471.9 ps. The top's own timing reads the lanes from their Liberty views and
meets both. Both paths end on registers at the ends of the spread above, so they wait on
the tree.

Sign-off
--------

A sign-off run of every check but DRC and mutants on a clean clone at 00798ac
(``runs/top_signoff.txt``) passed 24 checks, among them equiv, gatesim, LVS, routing,
crossings, IR and levels. Slack and electrical failed only because their pending rows
had nothing under them, and the rows were removed. Clocks failed on one port register::

   fail port_skew/func/FF/clk_core: 0.046103 ns (at most 0.04545), g_path[1].u_lane_port.busy$_SDFFE_PP0P_/CLK at 0.4352, mean 0.3891; 1 of 710 port registers over

That register sits at the late end of the spread above, and the miss stands in
``tb/pending``. Mutants (25 of 30 on this RTL) were not run again. DRC ran alone afterwards
(``signoff run signoff/lzc_top.toml -j 6 --only drc``, 57 min) and passed on 459 of
the die's 2,295 windows.
