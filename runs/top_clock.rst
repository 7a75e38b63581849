Top clock tree
==============

The top's tree was built on its placed database of 52daa7e's flow (``top_reset.rst``),
against the lane's views after its own tree (``build/flow/lzc_lane/views_cts``), whose
clock insertion at SS is 382 ps.

Stock tree with the lanes as sinks
----------------------------------

The tree builder put the four lanes' clock pins on its macro tree and delayed the top's
registers to match the lanes' insertion. The lanes' pins were clocked at 390 ps and the
top's registers up to 942 ps, while the separate ``clk_cfg`` tree stood at 350 to 404 ps::

    Clock clk_core
     942.05 source latency g_path[1].u_lane_port.lane_cmd_valid$_SDFFE_PN0P_/CLK ^
    -389.75 target latency u_lane1/clk_core ^
    after the tree
    worst slack max -514.55
    worst slack min -432.25

Repair stopped with RSZ-0060 after 11,915 hold buffers, most of them on paths between the
two clocks, with setup at -387.5 ps.

Lane feeds and delay chains
---------------------------

``flow/lzc_top/clock.tcl`` now takes the lanes' clock pins off the net before the tree
is built, so the tree builder makes only the register trees. After the tree, each lane
pin gets a feed buffer of its own from the ``clk_core`` pin, and buffers in series bring
every lane pin to the latest lane's arrival. Buffers in series ahead of each register
tree then bring the mean ``clk_core`` register arrival to the lanes' pins plus their
insertion, and ``clk_cfg``'s mean to ``clk_core``'s::

    clock: u_lane0 from 131.1 to 285.2 ps for 287.1 ps, 6 delay buffers
    clock: u_lane3 from 285.0 to 285.0 ps for 287.1 ps, 0 delay buffers
    clock: clk_core from 598.0 to 671.1 ps for 669.1 ps, 3 delay buffers
    clock: clk_cfg from 402.5 to 668.3 ps for 671.1 ps, 11 delay buffers
    after the tree
    worst slack max -269.13
    worst slack min -129.01

========================== =================== ===================
figure (SS, placement RC)  stock tree          lane feeds
========================== =================== ===================
lane clock pins            390 ps              285 to 298 ps
top registers, clk_core    up to 942 ps        686 to 744 ps
top registers, clk_cfg     350 to 404 ps       707 to 717 ps
worst setup after repair   -387.5 ps           -72.1 ps
worst hold after repair    -95.1 ps            -17.8 ps
hold buffers               11,915 (stopped)    5,103
========================== =================== ===================

The worst setup paths left end at the clock gates of the NoC engines' buffers
(``u_noc_write.g_store[0].u_gate/ENA``, -73 ps): a gate stands high in the tree, so its
enable has about 240 ps less than a flop's D. The top's register tree alone is 598 ps deep
before any delay, against the lane's 398 ps. Read late at SS, the top's 11,663 registers
see the clock between 686 and 744 ps (5th to 95th percentile, median 714 ps, latest
796 ps), and the 108 ``clk_cfg`` registers between 707 and 717 ps. Both the gates and
the depth want a tree built from the spine outwards, which was not tried yet.

Second pass
-----------

The top was placed again from its global placement with the port buffers and scan enable
trees (c8f5868's flow): +1.6 ps setup and +21.3 ps hold after detailed placement, 40,081
cells of 6,794 um2, 17 of them SLVT. Its tree was built against the lane's third-pass
view, whose clock insertion is 321.6 ps, with the four staging-macro gates at ``ICGx5``
(a232c5a's flow, 10 threads)::

    clock: clk_core from 589.7 to 614.5 ps for 608.7 ps, 1 delay buffers
    clock: clk_cfg from 402.5 to 620.0 ps for 614.5 ps, 9 delay buffers
    clock: lane pins 287.1 ps, lane insertion 321.6 ps, clk_core mean 614.7 ps, clk_cfg mean 622.4 ps
    after the tree
    worst slack max -277.23
    worst slack min -87.62

The first run stopped with RSZ-0060 when hold repair reached its cap of 20% more cells, at
12,089 hold buffers. Most of them sit on scan links between neighbouring flops, which the
top's tree leaves up to about 110 ps apart. With the cap at 40% for the top, repair ended
at -88.4 ps setup (total -0.24 ns, five endpoints, all at the NoC engines' clock gates)
and +8.7 ps hold, with 12,305 hold buffers. The gates' enables and the tree's skew are the
next things to fix at the top.

Global routing
--------------

Global routing of that tree's database (12 threads) left no overflow, with every layer
under 11% of its tracks. With global-route parasitics the top stood at -180.9 ps setup and
-13.0 ps hold, and setup repair reached only -178.9 ps, with 402 endpoints failing and the
NoC read engine's clock gates still the worst. The session ended before hold repair and
the stage's database were finished, so the top has no globally routed database yet. The
gap between -88 ps after the tree and -181 ps after global routing says the top's long
spine paths were underestimated at placement; they need reading before the next run.
