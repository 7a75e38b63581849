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
