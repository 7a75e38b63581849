Top clock tree and hold at their cause
======================================

The top's tree and global route were built again from its placed database of main
(0756b39's build) against today's lane views, with the flow of this record's commits, at
6 threads. Detailed routing was not run. Every figure below is at global route unless it
says otherwise, and the routed top of main (4915d3a's final products) serves for the
comparisons with extraction.

What main did and why it held so much hold repair
-------------------------------------------------

On main the top's tree was built without the lanes. Each lane pin then got a feed buffer
of its own, delay chains brought the pins and the register trees to targets computed from
placement estimates, and a final hook slowed clock buffers and command registers named by
hand. Three things made that costly.

* The estimates were far from extraction. On the routed top, ``clk_core``'s mean register
  arrival is 473.1 ps at SS extracted, and 553.5 ps with global-route parasitics. The
  global router's routes of the clock nets are 1.32 times as long as their detailed routes
  (45,714 um against 34,685 um), and the long trunks see less coupling than the kit's
  per-layer figures. Hold repaired against those estimates did not match the routed top.
* The scan chains were cut into vertical strips and run south to north, so neighbouring
  flops on a chain sat on different branches of the tree. Of the 12,014 hold buffers after
  the tree, most were on scan links, with 7,738 endpoints failing before repair.
* The register skew was 91.1 ps at SS on the routed top (``scripts/check_targets.sh`` on
  its SPEF), and the lanes' register means sat 21.4 to 38.6 ps after the top's at SS and up
  to 32.2 ps at FF in flat timing.

Fixes
-----

Wire estimates. The per-layer resistance and capacitance of the global-route estimate and
the clock and signal values of the placement estimate were fitted to the routed top's
extracted SPEF: per-net wire lengths from its DEF and global routes against the SPEF's
totals, clock and signal nets apart. The clock nets want about 0.11 fF and the signal nets
about 0.13 fF for each um of global route, so each layer gets the mean of the two, which
leaves the clock a little high and the signals a little low. The values sit at the top
of ``flow/lzc_top/clock.tcl``, which the tree and global-route stages source.

============================== ============== ============== =============== ==============
estimate on the routed top     clk_core SS    clk_core FF    clk_cfg SS      clk_cfg FF
============================== ============== ============== =============== ==============
extracted (6_final.spef)       473.1 ps       307.7 ps       445.6 ps        275.8 ps
global route, kit values       553.5 (+80.5)  362.1 (+54.4)  573.3 (+127.7)  352.3 (+76.5)
global route, fitted           495.8 (+22.7)  320.0 (+12.3)  503.3 (+57.6)   306.5 (+30.7)
placement, kit values          529.6 (+56.5)  343.4 (+35.7)  556.4 (+110.8)  341.8 (+66.0)
placement, fitted              474.7 (+1.6)   306.9 (-0.8)   479.1 (+33.5)   295.6 (+19.8)
============================== ============== ============== =============== ==============

The figures are mean clock arrivals (the SDC's measure). Register by register at SS, the
fitted global-route estimate is +23.6 ps on average with a spread (standard deviation) of
6.3 ps, against +84.3 ps and 9.9 ps with the kit's values. ``clk_cfg``'s long trunk from the
west edge stays 35 ps higher than ``clk_core`` with the fitted values, so the global-route
hook now brings ``clk_cfg`` to ``clk_core``'s mean plus 35 ps in place of 28 ps.

Lanes on the tree. The lanes stay on ``clk_core`` through the tree stage, and the tree
builder reads each lane pin's insertion delay from the view's ``max_clock_tree_path``
(OpenROAD's default, which ``-no_insertion_delay`` turns off). Its balancer then delays the
earlier branches. It leaves the gated branches up to 87 ps apart, and it takes the mean of
the view's rise and fall insertion (309 ps at SS), while the lane's registers sit about
296 ps inside it. So a generic step after the tree puts buffers ahead of every clock gate
and every macro with an insertion delay whose register mean is early against the
registers outside the gates. The clock gates are clustered like the registers (20 within
50 um in place of the tree builder's 4 within 444 um), which took the registers outside the
gates from 701 to 668 ps at SS. The final hook and ``flow/scripts/clock_trim.tcl`` are gone.

Scan order. After the tree, each clock's scan flops are walked from its port through the
tree, nearest first at each net, and cut into its chains of equal length, so a chain
passes through one leaf's flops before it moves on. Port buffers at both ends of each
chain are kept, and buffers left without loads are removed.

Runs
----

Each row is one tree run and, where given, the global route after it (hold buffers are
instances named ``hold<N>``).

========================================== ========== ========== ========== ========== ==========
run                                        hold buf.  hold buf.  hold ends  setup at   hold at
                                           (tree)     (grt)      (tree)     grt (SS)   grt (FF)
========================================== ========== ========== ========== ========== ==========
main (5ddd8b2's flow, top_relane.rst)      12,014     1,295      7,738      +1.05 ps   +8.98 ps
lanes on the tree, scan order (f60afe7)    3,749      415        1,765      +37.1 ps   +9.76 ps
and branch balance (5f68ca0)               3,443      431        1,574      +12.1 ps   +9.96 ps
and feeds of their own for the lanes       4,776      not run    2,426      n/a        n/a
and one feed a lane                        4,858      not run    2,402      n/a        n/a
and the gates' clustering                  4,234      not run    1,971      n/a        n/a
branch balance and gates' clustering       3,482      290        1,736      +20.6 ps   +9.51 ps
and BUFx2 steps in the balance (9cd7863)   3,271      317        1,926      +15.3 ps   +8.95 ps
hold margin 5 ps at tree and grt           2,466      261        1,285      +14.3 ps   +4.80 ps
========================================== ========== ========== ========== ========== ==========

The feeds of their own put the lanes on a branch of the port of their own, to give them an
earlier pin. The tree builder then built a tree of two or five sinks at the port and
delayed both branches, the lanes did not come out earlier (pins at 348 to 416 ps at SS),
and hold repair grew, so they were dropped. The row before the last is the flow of 9cd7863: its
balance steps are BUFx2 (about 17 ps at SS) in place of BUFx4 (about 25 ps), which left
each branch within about 9 ps of its target and the lanes closer together.

The last row keeps 5 ps of hold at the tree and global-route stages in place of 10
(``HOLD_MARGIN`` in the top's settings), since the fitted estimates put the clock within
about 23 ps of extraction with a spread of 6 ps. Run with 4 threads from the same placed
top: 2,466 hold buffers at the tree and 261 at global route (2,727 in all, under the
3,000 of the target), setup +14.26 ps at SS and hold +4.80 ps at FF at global route. Its
skew and lane balance were not measured; what extraction shows is left to the ECO stage.

Figures of that run at global route, with the global-route SPEF written from the fitted
estimate for the top and the lane's final netlist and SPEF for the lanes:

===================================== ======================== ========================
figure                                main                     this record
===================================== ======================== ========================
hold buffers                          13,309 at grt            3,588 at grt
clk_core registers at SS (late)       459.7 to 550.8 ps,       680.0 to 731.8 ps, skew
                                      skew 91.1 ps (routed,    51.8 ps (global-route
                                      extracted)               estimate)
lanes' means against the top's, SS    +21.4 to +38.6 ps (flat, -1.8 to +15.7 ps (flat,
                                      routed)                  global-route estimate)
lanes' means against the top's, FF    +4.5 to +32.2 ps (flat,  +11.0 to +25.1 ps (flat,
                                      routed)                  global-route estimate)
setup (SS) and hold (FF) at grt       +1.05 and +8.98 ps       +15.3 and +8.95 ps
flat timing, hold into the lanes (FF) +6.4 ps (routed)         +13.8 ps (global-route
                                                               estimate)
flat timing, hold out of the lanes    +34.6 ps (routed)        +7.9 ps (global-route
(FF)                                                           estimate)
scan shift simulation                 24 of 24 (final)         24 of 24 on the global
                                                               route netlist (217 s)
===================================== ======================== ========================

The tree stage took 4 min 33 s and 2.1 GB, the global-route stage 9 min 6 s and 3.9 GB
(6 threads). Global routing left no overflow and no slew, capacitance or fanout miss. The
target check on that database, with its estimated SPEF and the flat timing reports made
from it::

   PASS clock_skew: clk_core registers 680.0 to 731.8 ps at SS, skew 51.8 ps, limit 60 ps, parasitics from 5_1_grt.spef
   FAIL hold_buffers: 3588 hold buffers in 5_1_grt.odb, limit 3000
   PASS lane_balance_slow: ... (u_lane0 -1.8, u_lane1 +6.4, u_lane2 +15.6, u_lane3 +15.7 ps), limit 30.0 ps
   PASS lane_balance_fast: ... (u_lane0 +14.2, u_lane1 +11.0, u_lane2 +17.3, u_lane3 +25.1 ps), limit 30.0 ps

Target check
------------

``scripts/check_targets.sh`` now judges the three targets of the top's tree: hold buffers
on any stage's database (at most 3,000), the skew of ``clk_core``'s registers at SS (at
most 60 ps, judged only with a SPEF beside the database) and each lane's register mean
against the top's in the flat timing reports at SS and FF (within 30 ps, ``-f`` names the
folder). On main's routed top and main's flat timing reports each judgement fails::

   FAIL clock_skew: clk_core registers 459.7 to 550.8 ps at SS, skew 91.1 ps, limit 60 ps, parasitics from 6_final.spef
   FAIL hold_buffers: 13743 hold buffers in 6_final.odb, limit 3000
   FAIL lane_balance_slow: ... (u_lane0 +30.6, u_lane1 +21.4, u_lane2 +38.6, u_lane3 +32.8 ps), limit 30.0 ps
   FAIL lane_balance_fast: ... (u_lane0 +4.5, u_lane1 +4.6, u_lane2 +25.5, u_lane3 +32.2 ps), limit 30.0 ps

At global route the check reads the database with the global-route SPEF written beside it
and the flat timing run on that SPEF, so its skew verdict there is on the estimate.

Hold that is left
-----------------

Before repair at the tree stage of the run before last, 1,734 endpoints were within the
10 ps margin at FF: 1,073 register D pins, 288 inputs of the staging SRAMs, 287 register
inputs from ports and 81 scan links. The scan links are no longer the cause. For the others, the capturing register's
late clock sits 55 to 59 ps after the launching register's early clock on average, and
most of that is the 5% early and late derates on a tree of about 430 ps at FF, below the
point where launch and capture part. An input's budget counts from the early clock of the
register at the mean, so each port register pays the same. A typical path::

   357.7  357.7   clock network delay (propagated)
    30.7  388.4 ^ u_regfile.desc_new[65]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    20.1  408.5 v _43497_/Y (INVx1_ASAP7_75t_R)
   419.6  419.6   clock network delay (propagated)
    -7.6  420.1   clock reconvergence pessimism
   -14.6   slack (VIOLATED)   u_regfile.desc_entry[623]$_DFF_P_/D

The hold buffers now follow the tree's depth, so the 3,000 of the target want a shallower
tree. Its depth is set by the lanes: their pins sit about 400 ps into the tree at SS
(global-route estimate), and their own insertion adds 296 ps, while main's tree, built
without the lanes, reached its registers at about 475 ps extracted. The lane's insertion
would have to come down, or its pins be fed from the trunk directly, which the tree
builder did not do with feeds of their own (above).

Unchecked
---------

No detailed route, extraction or final timing was run on this tree, so the skew target
(at most 60 ps at SS after extraction) and the lane balance in flat timing are judged here
on the global-route estimate only. Setup and hold after extraction, the ECO stage's work
and the routing of the new scan links are open until the top is routed again.
