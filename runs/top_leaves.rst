Top clock tree: leaves balanced after the tree builder
======================================================

The top of 84d0969 (final stage of 00798ac, ``runs/top_split.rst``) missed the plan's
tree targets: its ``clk_core`` registers spread over 99.3 ps at SS after extraction
(target 60), it carried 3,167 hold buffers (target 3,000), one port register sat 46.1 ps
after the mean at FF (sign-off's limit 45.45), and flat timing missed by -9.2 ps (setup)
and -3.8 ps (hold) on registers at the two ends of the spread. This record reads the
cause, tries the fixes at the tree stage on that top's placement, and follows the chosen
one through the rebuild.

Cause
-----

Register arrivals at SS on the final database and its SPEF, grouped by the tree's leaf
buffer (``clock.tcl``'s walk, a diagnosis script outside the flow):

* The spread is inside one tree: the registers outside any clock gate (1,735, the tree
  builder's net ``clk_core_regs``) ran from 634.7 to 734.0 ps, while each gated group
  stayed within 656 to 712 ps.
* The early leaves (634 to 650 ps) are the NoC read engine's registers around
  (234, 410) um; the late ones (700 to 734 ps) are lane-port registers along the lanes'
  north edges (y about 235 um) and the NoC write engine's read registers.
* A late leaf hangs on an H-tree tap far from its cluster. The register of
  ``g_path[3].u_lane_port`` at 734.0 ps is fed from a level-3 tap at (314, 356) um
  through a repeater at (366, 337) to its leaf buffer at (356, 241): about 157 um, where
  the tap's own sub-region is 61 by 77 um. The H-tree hands each tap a fixed share of
  the clusters, and the top's registers crowd along the lanes' edges, so clusters go to
  far taps.
* The same leaves are early and late with the tree stage's placement parasitics: after
  the tree builder the leaf means ran from 601.4 to 731.3 ps (911 leaf nets). So the
  spread is made by the tree builder, not by routing, and can be read and corrected at
  the tree stage.

The tree's depth is set by the lanes: each lane's clock pin is reached at about 280 ps
and the lanes' views add 305 ps of insertion at SS, and the tree builder's latency balance
put 96 delay buffers ahead of the register tree and the gate clusters to match.

Trials at the tree stage
------------------------

Each trial ran the tree stage (``flow/scripts/cts.tcl`` with the top's ``clock.tcl``) from
the placed database of 84d0969 in a scratch build folder, at 5 to 7 threads. Register
arrivals are read on the result with the flow's wire estimates (placement parasitics);
hold buffers are the cells named ``hold<N>`` after the stage's repair; setup and hold are
the stage's own figures after repair.

=========================================  ================  ========  ======  ===========  ========
trial                                      registers (ps)    spread    hold    setup (ps)   hold
                                                                       bufs.                (ps)
=========================================  ================  ========  ======  ===========  ========
as built (84d0969)                         651.2 to 733.8    82.6      2,934   -3.33        +4.70
leaves raised to the late target,          716.5 to 757.8    41.3      2,656   -24.29       +3.71
target taken again each round
delay chains trimmed to the lanes          600.7 to 683.3    82.6      5,243   +0.49        +3.36
chains trimmed, then leaves balanced       649.2 to 689.7    40.5      3,981   -20.44       +4.81
(SRAM chains kept)
chains trimmed, leaves balanced with the   649.2 to 682.2    33.0      4,870   -19.66       +4.57
staging SRAMs as leaves
leaves balanced, SRAMs as leaves           679.0 to 719.9    40.9      4,621   -19.82       +4.02
chains trimmed, leaves balanced, SRAMs     649.2 to 682.2    33.0      3,920   -19.66       +4.81
in the trim only
leaves balanced, SRAMs left out (chosen)   679.0 to 719.6    40.6      2,380   -19.82       +3.61
=========================================  ================  ========  ======  ===========  ========

Two settings of the tree builder were tried as well: ``-delay_buffer_derate 0.7`` left
the tree as it was (the same 96 delay buffers), and clusters of 10 registers within 30 um
made the tree deeper (registers outside the gates at 726.5 ps against 674.6) with leaves
up to 821 ps.

What the trials show:

* Balancing the leaves halves the spread at the tree stage.
* Delaying the staging SRAMs' clocks with the registers costs about 1,300 hold buffers on
  their write data and address inputs (the SRAMs need about 50 ps of hold on each), so
  they are left out of the leaf balance.
* Trimming the tree builder's delay chains makes the tree shallower by about 45 ps but
  leaves the gated groups and the lanes apart, and hold buffers rise by 1,000 to 2,300.
* Every balanced trial misses setup after the tree stage's repair by about 20 ps on the
  reset input ``rst_core_n`` into ``ack_error``: the stage's repair (``-repair_tns 20``)
  did not reach that endpoint, whose buffers it had upsized on the trial as built. The
  global-route stage repairs it (below).

The step (``flow/lzc_top/clock.tcl``, leaf balance)
---------------------------------------------------

After the tree, every net that drives register clock pins below ``clk_core`` is a leaf.
The target is the latest leaf mean but for the last 2% of the registers. Drivers of leaves
later than the target go one Vt faster (10 leaf buffers), the target is then fixed, and
each leaf earlier than it gets BUFx2 buffers ahead of its driver: in the first round the
whole 20 ps steps that fit, in later rounds one more where over half a step is left. The
branch balance of the gates and lanes that follows now also takes whole steps first, as
its rounding had put a lane 26 ps past the registers. At global route, after the hook has
made the slow-loaded tree buffers stronger, the leaves are balanced again to the target
that global-route parasitics give (``flow/lzc_top/grt_hook.tcl``). No step names a tree
cell or a register.

Tree stage of the rebuild (``make top NUM_CORES=12``; same figures as the chosen trial)::

   clock: clk_core has 911 leaves from 601.4 to 721.3 ps, 10 late leaf drivers one Vt faster, target 692.2 ps
   clock: round 0, clk_core leaves from 601.4 to 721.3 ps, target 692.2 ps, 1733 buffers added
   clock: round 1, clk_core leaves from 664.3 to 720.3 ps, target 692.2 ps, 599 buffers added
   clock: clk_core leaves now from 682.2 to 717.1 ps

Global-route stage of the rebuild. The hook made tree buffers stronger where their loads
saw over 65 ps of slew (8 swaps, then 6), which took their branches earlier, and then balanced the leaves again on
global-route parasitics::

   clock: round 0, clk_core leaves from 699.2 to 744.4 ps, target 733.0 ps, 202 buffers added
   clock: round 1, clk_core leaves from 706.6 to 744.4 ps, target 733.0 ps, 511 buffers added
   clock: clk_core leaves now from 721.2 to 744.8 ps

=====================================  ==========================  ==========================
figure (global route, after repair)    84d0969 (as built)          this rebuild
=====================================  ==========================  ==========================
setup at SS                            +6.94 ps                    +9.78 ps
hold at FF                             +5.00 ps                    +4.21 ps
hold buffers                           3,080                       2,855
registers at SS, placement parasitics  not read                    684.5 to 723.9 ps
=====================================  ==========================  ==========================

The first start of this stage stopped in the hook: the new leaf buffers took the tree
stage's names again (``clock_leaf_1`` on), and ``dbInst_create`` returned no instance. The
hook now numbers on from the highest existing one.

Route, ECO and final stage
--------------------------

``make top NUM_CORES=12`` on a clone of 412751e (final stage and GDS again on 2ae93e0)
took 2 h 2 min from the tree stage to the GDS.

* Detailed routing: 46.5 min at 12 threads, 22.7 GB peak, 0 violations.
* ECO stage, with extracted parasitics: setup -48.7 ps, hold -4.4 ps and 111 pins over
  the slew limit before it. The setup miss runs from ``rst_core_n`` into ``ack_error``:
  global-route parasitics had read its data path at 461 ps and extraction reads 601 ps,
  since the wire estimates fitted for the clock nets (``clock.tcl``) read the reset's long
  wires about 30% short. The trial as built had the same wires but had upsized three of
  their buffers at the tree stage. The ECO's in-place swaps could not close it; its
  repair (5 far-load buffers, 19 buffers, 52 cells resized, 136 hold buffers) and reroute
  of every signal net (41.7 min, 27.6 GB peak, 0 violations, 0 antenna faults) did.
* Final stage: setup -1.98 ps (``u_noc_write.lane[0]`` to ``u_noc_write.crossing_q[42]``
  through RVT and LVT cells), hold +3.82 ps, 22 pins over the slew limit.
* Final hook: the slew step took 7 drivers one Vt faster and left 16 pins over (below);
  a new setup step (``flow/lzc_top/final_hook.tcl``) took the 9 cells that drive the
  failing path's data pins one Vt faster: setup -2.0 to +3.4 ps, hold +3.8 ps unchanged.
  A first version also swapped the launch clock's tree cells on the path and ended at
  -14.5 ps setup and -5.0 ps hold (and would have been undone), so the step now takes
  only cells that drive signal nets.

The 16 pins left over the slew limit are scan-enable pins of ``u_noc_read``'s
``ar_left`` and ``r_left`` registers on one net of 73 loads, driven by a BUFx24 that the
ECO's repair placed; after the reroute they read up to 342 ps at FF (limit 320). A
threshold-voltage step cannot reach them, and a stronger drive needs a new route of that
net, which the flow's ECO stage (every signal net again) would redo on the whole top.

=====================================  ==========================  ==========================
figure (final, extracted)              84d0969 / 00798ac           this rebuild (2ae93e0)
=====================================  ==========================  ==========================
setup at SS                            +2.97 ps                    +3.4 ps
hold at FF                             +0.55 ps                    +3.8 ps
clk_core registers at SS               634.7 to 734.0 ps (99.3)    670.9 to 717.8 ps (47.0)
hold buffers (target 3,000)            3,167                       2,991
pins over the slew limit (flow)        0                           16
=====================================  ==========================  ==========================

Own checks on the final products, run one by one with the commands of ``scripts/signoff_all.sh``:

* Scan shift simulation: 24 of 24 chains pass on the final netlist with its lanes (189 s).
* Target check (``scripts/check_targets.sh -f FLAT lzc_top``): 10 of 10 pass. Skew 47.0 ps
  at SS (limit 60), 2,991 hold buffers (limit 3,000), lane register means against the
  top's in flat timing +10.5, -4.0, -6.2, -8.6 ps at SS and +25.0, +9.0, +3.6, +5.6 ps at
  FF (limit 30), utilisation 54.7%, SLVT 1.2%.
* Flat timing of both levels (``scripts/flat_timing.sh``, 539 s): every corner and mode
  met. SS func setup +1.4 ps, hold +13.1 ps; FF func setup +188.6 ps, hold +3.8 ps; SS
  shift hold +23.8 ps; FF shift hold +5.7 ps. Into the lanes the worst hold is +6.4 ps at
  FF, out of them +8.9 ps.

A sign-off run of slack, clocks and electrical first (``--only
lock,design,parasitics,electrical,slack,clocks,corners``) passed slack and the clocks'
items, port skew among them, so the port-skew row left ``tb/pending``; electrical failed
on the 16 pins (9 at TT), which are now listed there.

The whole run, ``signoff run signoff/lzc_top.toml -j 4 --record`` on a clean clone at
fcfc8d2 (2 h 6 min), ended::

   SIGNOFF OPEN lzc_top (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack, clocks, DRC (459 windows, 7,529 s into the run), LVS, equiv, routing, gatesim and
IR pass. Electrical is open on the 16 slew pins above and mutants on 25 of 30, with the
survivors of the earlier draw (0, 4, 15, 20, 33); both stand in ``tb/pending``
(``runs/top_signoff.txt``).
