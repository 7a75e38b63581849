Rebuild with the expand queue reservation and the scan-enable repair
=====================================================================

Three changes went in together, and the build machine was new, so both levels were built
from an empty build folder in a clean clone of 8a16380 and signed off again:

* RTL (4a70618, after the freeze): the boundary decoder's group of more than two opcodes
  reserves a queue slot for the second piece of a literal opcode of more than 8 literals
  that stands ahead of the group's run. ``DECODE_OPS`` = 2, the built value, keeps its own
  branch, which the change does not touch.
* Flow (8a16380): every repair and slew count runs with the case analysis on ``scan_en``
  and ``test_mode`` lifted (``scan_case_free`` in ``flow/scripts/open.tcl``): the ECO
  stage's in-place slew count, its repair and far-load buffers, the late change's layout
  repair and the top's final slew step, and the slew reports of the global-route, ECO and
  final stages.
* Check (5db812c): ``scripts/flat_timing.sh`` fails on a setup or hold miss in any corner
  and mode. Before it, the script set its exit code only for a session that printed no
  summary, so ``make signoff`` passed it over -18.6 ps of setup and -8.0 ps of hold
  (``make_signoff.rst``). ``tests/flat/fault.sh`` feeds it session logs with a setup miss,
  a hold miss, a negative slack under ``met``, a missing log, a missing summary, a summary
  that does not parse, a short one and a doubled one: each fails, and the met logs pass
  (9 of 9 as expected).

Expand unit bench
-----------------

``tests/unit/expand/run.sh OPS`` with the 73 new pages (a literal opcode of 9 to 12
literals ahead of an ``lrg_l``, after 0 to 16 ``sml_m``, one page a shape and one page with
every shape, and the 170-byte page that expanded with a wrong byte at ``DECODE_OPS`` 6):

================================  ==============  ==============
decoder                           DECODE_OPS 3    DECODE_OPS 6
================================  ==============  ==============
before 4a70618 (5ce3afc)          15 failing      4 failing
4a70618                           0 failing       0 failing
4a70618, 30% stalls               0 failing       0 failing
================================  ==============  ==============

The failing pages end OK with a wrong byte or end DECODE_ERROR. On the 170-byte page the
bench before 4a70618 reads output word 377 as ``8138383736353433`` against
``8180383736353433`` (byte 3,022 reads 38 for 80). On
4a70618 the bench also passes at ``DECODE_OPS`` 2, 4 and 5. CI runs it at 3 and 6.

Lane
----

``make lane NUM_CORES=10``, 1 h 31 min from synthesis to the views. Synthesis gave 81,735
cells, as before. Every stage figure equals that of the lane of 8003e19
(``top_split.rst``):

=============================  ==============================================
stage                          figure
=============================  ==============================================
global route                   +2.70 ps setup, +10.00 ps hold, 0 overflow
detailed route                 0 violations, 42.5 min, 27.7 GB peak
ECO stage                      before it -6.12 ps setup; closed in place:
                               setup +1.4 ps, hold +5.0 ps, 0 pins over the
                               slew limit with the scan-enable trees counted
final (extracted)              +1.35 ps setup at SS, +4.98 ps hold at FF
=============================  ==============================================

Own checks: scan shift simulation 4 of 4 chains (2,255 and 2,256 flops a chain, 93 s),
target check 5 of 5 (``clk_core`` registers 326.5 to 357.2 ps at SS, mean 339.1 ps, skew
30.7 ps; utilisation 54.4%; SLVT 6.0%; 195 pins on their sides and in order).

``signoff run signoff/lzc_lane.toml -j 3 --record`` on the clone at 63fd475 (no flow,
RTL or constraint change after 8a16380), 58 min::

   SIGNOFF PASS lzc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 20 recorded figures equal those of the earlier lane (``lane_signoff.txt``).

The ECO stage's reroute branch on the lane
------------------------------------------

The lane closes in place, so the branch that repairs, buffers and routes again never runs
on it. To see the new scan-enable repair run, a scratch copy of ``eco.tcl`` with the
in-place exit taken out and a stop after the edits ran on the lane's routed database. It
stopped in ``repair_design`` with RSZ-0074 (``net18836``, a BUFx3 from the placement
repair with 11 loads: its global route reaches 10 of the 11 pins). The ECO script of
5ce3afc, before the change, stopped at the same net in the same way, so the fault is in
the routed lane's global routes and not in the change. The lane never takes that branch,
and the top's ECO stage took it on its own routed database (below).

Top
---

``make top NUM_CORES=11`` around that lane, 2 h 27 min from the floorplan to the GDS (its
synthesis ran beside the lane's). Every stage figure up to the final stage equals that of
the top of 412751e and 2ae93e0 (``top_leaves.rst``), so the ECO stage's new counting and
repair of the scan-enable trees changed nothing on this layout:

=============================  ==============================================
stage                          figure
=============================  ==============================================
tree                           -19.82 ps setup, +3.61 ps hold, 2,380 hold
                               buffers; leaves 682.2 to 717.1 ps
global route                   +9.78 ps setup, +4.21 ps hold, 475 more hold
                               buffers, 0 overflow
detailed route                 0 violations, 0 antenna faults, 47.6 min,
                               22.5 GB peak
ECO stage, before it           -48.35 ps setup, -4.41 ps hold (extracted)
ECO stage, in place            43 drivers faster for slew, 28 cells slower for
                               hold; leaves -48.7 ps, -4.4 ps and 111 pins
                               over the slew limit (scan-enable trees counted)
ECO stage, repair and reroute  repair_design 9 slew violations (4 buffers in
                               9 nets), 5 far-load buffers, 19 buffers and 52
                               cells resized for setup, 136 hold buffers, 356
                               nets changed; every signal net routed again:
                               0 violations, 0 antenna faults, 47.8 min,
                               27.6 GB peak
final (extracted)              slew step: 22 pins over, 7 drivers faster, 16
                               left; setup step: 9 cells faster, -2.0 to
                               +3.4 ps; hold +3.8 ps at FF
=============================  ==============================================

The 16 scan-enable pins
~~~~~~~~~~~~~~~~~~~~~~~

They are the same pins as before, with the same figures: the ``SE`` pins of
``u_noc_read``'s ``ar_left`` and ``r_left`` registers on ``net9627`` (72 loads), driven by
``load_slew9659``, a BUFx24 of the global-route stage's repair. A session on each
database with the case analysis lifted (``scan_en`` and ``test_mode`` free) read at FF:

=======================================  ==============================
database and parasitics                  ``ar_left[31]/SE``
=======================================  ==============================
routed (5_2_route), first extraction     310.1 ps rise, 309.9 ps fall
final (6_final), final extraction        341.7 ps rise, 342.1 ps fall
=======================================  ==============================

So the net is under the limit of 320 ps, at 97% of it, when the ECO stage's repair sees
it with the case analysis lifted, and the reroute of every signal net makes it longer.
Lifting the case analysis was needed for the repair to see the scan-enable trees at all,
and is not enough for this net.

A trial in a copy (``repair_design -slew_margin 10`` in the ECO stage's repair, on the same
routed database, 4 threads) found 47 nets to repair where the flow finds 9 and buffered 41
of them. Its reroute was stopped after 3 minutes, when memory beside the top's sign-off
run fell to 6 GB, so its effect on the 16 pins is not known.

Own checks on the final products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the commands of ``scripts/signoff_all.sh``, one by one:

* Scan shift simulation: 24 of 24 chains (2,255 to 2,256 flops in the lanes' chains,
  1,745 to 1,746 in the top's, 108 in the cfg chain; 245 s).
* Flat timing (``scripts/flat_timing.sh``, 642 s), ``FLAT TIMING MET at SS and FF in func
  and shift``, exit 0::

     corner mode   spef  clocks     | setup wns  setup tns setup  | hold wns  hold tns hold   |  setup in setup out   hold in  hold out | lane skew       no clock
     slow  func   spef  propagated |       1.4        0.0 met    |     13.1       0.0 met    |      64.0      48.5      74.7      30.0 | 10.5/197.2      0
     slow  shift  spef  propagated |    4291.9        0.0 met    |     23.8       0.0 met    |    4304.1    4341.8      77.1      57.3 | 19.8/138.4      10527
     fast  func   spef  propagated |     188.6        0.0 met    |      3.8       0.0 met    |     288.7     395.8       6.4       8.9 | 25.0/146.2      0
     fast  shift  spef  propagated |    4497.6        0.0 met    |      5.7       0.0 met    |    4526.2    4589.5       8.7       9.9 | 20.8/98.1       10527

* Target check (``scripts/check_targets.sh -f FLAT lzc_top``): 10 of 10. ``clk_core``
  registers 670.9 to 717.8 ps at SS (mean 699.9 ps, skew 47.0 ps), ``clk_cfg`` 702.7 to
  718.2 ps (mean 710.1 ps), lane pins 382.9 to 402.2 ps, utilisation 54.7%, channels 9.76
  to 9.80 um, 2,991 hold buffers (limit 3,000), lanes -8.6 to +10.5 ps from the top's mean
  at SS and +3.6 to +25.0 ps at FF in flat timing, SLVT 1.2%, 845 pins on their sides and
  in order.

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/lzc_top.toml -j 8 --record`` on the clone at 81b79b6, 1 h 23 min
(``top_signoff.txt``)::

   SIGNOFF OPEN lzc_top (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack, clocks, corners, DRC (459 windows), LVS, equiv, routing, gatesim, IR and power pass.
Electrical is open on the 16 pins above (9 at TT), mutants on 25 of 30 with the survivors
0, 4, 15, 20 and 33; both rows stand in ``tb/pending``. The 20 recorded figures equal
those already in ``signoff.csv`` (power 337.5 mW, setup +3.4 ps, hold +3.8 ps).

Slew of the high-fanout nets after the ECO's reroute
----------------------------------------------------

The 16 pins above came from the ECO's reroute of every signal net, which moves the slew of
a net of many loads by tens of ps. Three changes to the ECO stage's repair, each run from
the top's routed database of 8a16380 (``5_2_route.odb``, unchanged) with ``make lane
NUM_CORES=10`` and then ``make top NUM_CORES=11`` on the clone; each changes
``flow/scripts/eco.tcl``, so the lane's ECO stage ran again each time, closed in place as
before, and gave the same ECO, final and view databases, netlists, DEF and views (equal
checksums; the SPEF and GDS differ only in their dates).

=========  ===================================================  ============================
commit     ECO repair before the reroute                        final stage, with its hook
=========  ===================================================  ============================
8a16380    ``repair_design`` at the library limit: 9 nets       16 pins over 320 ps, all on
           (4 buffers), 5 far-load buffers                      ``net9627`` (72 loads), up
                                                                to 342 ps
6574add    ``repair_design`` and the far-load choice under a    ``net9627`` split to 13
           design-wide limit of 288 ps: 99 nets (163            loads (32 ps); 29 pins on
           buffers), 3 far-load buffers                         ``net9708`` (91 loads), up
                                                                to 347 ps; setup +3.6 ps,
                                                                hold +3.7 ps
a7500a8    as 6574add, after splitting each scan-enable and     tree nets clean; 60 pins,
           test-mode net of more than 24 loads into parts of    51 after the hook's Vt step,
           at most 16: 175 nets, 1,202 buffers                  on ``net8558`` (119 loads),
                                                                up to 375 ps; setup +2.2 ps,
                                                                hold +3.5 ps
a1c3317    as a7500a8, and also every other signal net of more  stopped in the ECO: signal 11
           than 24 loads whose slowest load reads over 160 ps   in ``global_route
           after the first route: 189 more nets, 2,104 buffers  -end_incremental`` (3,045
           in all                                               nets changed)
2bf919e    as a1c3317, with the incremental global route        0 pins over the limit, the
           started before the edits again                       hook changed nothing; setup
                                                                +5.5 ps, hold +2.0 ps (see
                                                                below)
=========  ===================================================  ============================

Each reroute of every net routed clean (0 violations, 0 antenna faults, 46 min, 27.5 GB
peak at 11 threads), set 136 hold buffers and kept the ``clk_core`` registers within
671 to 719 ps at SS. Sessions on the databases, with the case analysis on ``scan_en`` and
``test_mode`` lifted, read at FF (worst load of the net):

===========  =========  =============================  ===========  ===========  ===========
net          loads      driver                         first route  ECO 6574add  ECO a7500a8
===========  =========  =============================  ===========  ===========  ===========
``net9627``  72         BUFx24 (scan-enable tree)      310.4 ps     32.1 ps (1)  split
``net9708``  91         BUFx24 (scan-enable tree)      245.4 ps     347.0 ps     split
``net8558``  119        BUFx10 from ``spare_valid``    283.9 ps     266.0 ps     374.6 ps
                        of path 0's spine dst slice
===========  =========  =============================  ===========  ===========  ===========

(1) ``repair_design`` at 288 ps had rebuffered it to 13 loads.

``net9708``'s 91 loads lie within about 10 x 8 um, and its extracted route chains them
through 5.9 kohm of lower metal (5.4 kohm after the first route), so its slew is the wire's
and a faster threshold voltage of the BUFx24 left all 29 pins. With the first route's
parasitics, 96 of the 185 scan-enable and test-mode tree nets and 337 of the 487 signal
nets of more than 24 loads read over 200 ps and 160 ps, up to 350 ps, while the resizer's
own estimate inside the ECO saw 9 nets over the limit. So a margin on the repair's target
catches only the nets that its estimate already sees, and which net the reroute takes over
the limit changes from run to run; the split takes every such net out of reach of the
reroute.

A routed split in the top's final hook instead (22b7b14): the hook split ``net9708`` by 8
buffers, took out the wires of the 9 nets, and ran the detailed router against every
other net's wiring. The router stopped twice with DRT-1231 on pins of untouched nets far
from the edit (``u_noc_read.beat_data[55]/SE``, and a D pin in path 3's spine stage),
went through the whole die in each pass, and left 1,008 and then 905 violations after its
first two passes. It was stopped as not converging, and the hook is as at 6574add again.

The stop of a1c3317 was the project's own fault: the edit that put in the wider split took
out the line that starts the incremental global route before the edits, so the ECO ran
them outside it, and the global router crashed when told to end it. 2bf919e puts the line
back. Its run (``make lane NUM_CORES=10``, then ``make top NUM_CORES=11``) went through
the lane as before and through the top's ECO edits: in place as before (-48.7 ps setup,
-4.4 ps hold, 111 pins over the slew limit), then 175 tree nets and 189 others split by
2,104 buffers, ``repair_design`` under 288 ps on 91 nets (155 buffers), 4 far-load
buffers, 9 buffers for setup, 136 hold buffers, 3,045 nets changed, and the wires of
48,914 nets taken out. That run was stopped in the first pass of the detailed route for a
hand-in.

Top of 2bf919e
--------------

The same commands ran again in the clone at 59398da (flow as 2bf919e; the later commits
change documents only). The lane's stages were all up to date. The top's ECO stage
started from the same routed database and made the same edits as the stopped run, to the
figure (2,104 split buffers, 155 repair buffers in 91 nets, 4 far-load buffers, 9 for
setup, 136 hold buffers, 3,045 nets changed, 48,914 nets' wires taken out):

=============================  ==============================================
stage                          figure
=============================  ==============================================
ECO stage, reroute             0 violations, 0 antenna faults, 40.6 min,
                               28.0 GB peak at 11 threads; the stage 54 min
final (extracted)              slew step: 0 pins over the limit; setup step:
                               no cell changed; +5.5 ps setup at SS, +2.0 ps
                               hold at FF; ``clk_core`` registers 672.1 to
                               720.4 ps at SS (skew 48.3 ps)
GDS                            done 63 min after the start of the ECO stage
=============================  ==============================================

Sign-off's own timing sessions on these products read the slowest load at 289.5 ps at SS
(``place6320/A``), 271.8 ps at TT and 268.1 ps at FF (``_61137_/A2``), against the limit of
320 ps, in both modes (``timing/MODE/CORNER/max_slew.rpt`` of the run below).

Own checks on the final products of 2bf919e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the commands of ``scripts/signoff_all.sh``, one by one, beside the sign-off run
(flat timing with ``-j 1``):

* Scan shift simulation: 24 of 24 chains (2,255 to 2,256 flops in the lanes' chains,
  1,745 to 1,746 in the top's, 108 in the cfg chain; 240 s).
* Flat timing (``scripts/flat_timing.sh -j 1``, 1,252 s), ``FLAT TIMING MET at SS and FF
  in func and shift``, exit 0::

     corner mode   spef  clocks     | setup wns  setup tns setup  | hold wns  hold tns hold   |  setup in setup out   hold in  hold out | lane skew       no clock
     slow  func   spef  propagated |       1.4        0.0 met    |     10.9       0.0 met    |      54.7      59.1      74.6      30.7 | 13.7/200.3      0
     slow  shift  spef  propagated |    4290.4        0.0 met    |     23.6       0.0 met    |    4308.7    4343.9      73.5      61.0 | 23.3/141.4      10527
     fast  func   spef  propagated |     192.3        0.0 met    |      2.0       0.0 met    |     280.7     397.0       3.6       9.3 | 27.7/148.7      0
     fast  shift  spef  propagated |    4481.2        0.0 met    |      5.5       0.0 met    |    4523.8    4590.1       6.7      12.4 | 23.8/100.7      10527

* Target check (``scripts/check_targets.sh -f FLAT lzc_top``): 10 of 10. ``clk_core``
  registers 672.1 to 720.4 ps at SS (mean 700.9 ps, skew 48.3 ps), ``clk_cfg`` 702.5 to
  717.6 ps (mean 709.7 ps), lane pins 382.9 to 406.3 ps, utilisation 54.9%, channels 9.76
  to 9.80 um, 2,991 hold buffers (limit 3,000), lanes -9.5 to +13.7 ps from the top's mean
  at SS and +3.7 to +27.7 ps at FF in flat timing (limit 30), SLVT 1.1%, 845 pins on their
  sides and in order.

Top sign-off of 2bf919e
~~~~~~~~~~~~~~~~~~~~~~~

Three whole runs of ``signoff run signoff/lzc_top.toml -j 8 --record`` on these products,
in the clone, with the lane's own run between the second and the third:

* At 59398da, with the ``electrical`` row still in ``tb/pending``: electrical failed only
  because nothing failed under that row (``nothing fails under the pending row
  lzc_top:electrical: remove the row``), 13 of 14 items passed. The run was stopped there,
  and c01d077 takes the row out.
* At c01d077 (72 min): ``SIGNOFF FAIL lzc_top: 27 passed; failed: levels; open:
  mutants``. Electrical passed 13 of 13. ``levels`` failed because no run of the lane had
  judged its GDS: each rerun of the lane's GDS stage writes the same layout with a new
  date, and the lane's last own run (at 6574add) had judged an earlier write. Without that
  run, power counted the top alone (62.7 mW).
* The lane's whole run at c01d077 on its current GDS (``-j 6``, 37 min): ``SIGNOFF PASS
  lzc_lane: 28 passed``, its 20 recorded figures unchanged (``lane_signoff.txt``).
* At c01d077 again, after the lane's run (68 min, ``top_signoff.txt``)::

     SIGNOFF OPEN lzc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every check but mutants passes: electrical (13 of 13), slack, clocks, corners, DRC (3 of
3), LVS, equiv, rtl, routing, gatesim, IR, power and levels among them. Mutants stay at 25
of 30 with the survivors 0, 4, 15, 20 and 33, the row that stands in ``tb/pending``. Of
the 20 recorded figures (``signoff.csv``) five moved against the top of 8a16380: setup
slack +3.4 to +5.5 ps, hold slack +3.8 to +2.0 ps, cell area 7,953.8 to 8,269.4 um2 (the
split buffers), wire length 586,204 to 596,494 um, and power 337.5 to 337.7 mW.

