Top rebuilt with the routed lane's abstract
============================================

The routed top of 9abc02c's flow (``top_route.rst``) failed sign-off's ``macros`` check,
because it had been placed and routed against the placed lane's abstract, whose
obstructions start at y = 0.517 um instead of the routed lane's 0.175 um (pins equal). It
also left four listed misses: hold -8.0 ps at FF on 14 ``clk_cfg`` to ``clk_core`` paths,
74 pins over the slew limit at SS, two clock pins at 77 ps of slew at TT, and three port
registers up to 59 ps from the clock's mean. This pass builds the top again from its
floorplan, on the same synthesised netlist of the frozen RTL and the same routed lane.

Changes
-------

- ``flow/lzc_top/config.mk`` reads the routed lane's abstract (``views/lzc_lane.lef``) from
  the floorplan on. Placement still times the lanes by the placed lane's Liberty views,
  since the top's clocks are ideal there.
- A hook of the global-route stage (``flow/lzc_top/grt_hook.tcl``) runs before the
  electrical and timing repairs, with global-route parasitics:

  * every clock buffer whose loads see more than 65 ps of slew at SS is made one size
    stronger (BUFx12 to BUFx16f to BUFx24), in two rounds,
  * ``clk_cfg``'s delay chain is lengthened until its registers' mean arrival is 28 ps after
    ``clk_core``'s, the amount by which these parasitics overrated ``clk_cfg``'s tree
    against ``clk_core``'s on the last routed top (clk_core 569 against 494 ps extracted,
    clk_cfg 562 against 459 ps, both at SS),
  * the electrical repair keeps a slew margin of 35% and a capacitance margin of 20%,
    since extraction read up to 431 ps on nets that met 320 ps here.

  The hook opens the router's journal before its edits and ends them with a placement
  estimate before the global-route one. Without that, the edits left nets marked stale
  and the repair after the hook stopped with EST-0104 (two runs lost, 15 minutes each).
- Port registers are not moved by the hook. On the last routed top, their global-route
  arrivals differed from the extracted ones by up to 55 ps either way
  (``u_noc_read.beat_data[211]`` 9 ps before the mean here and 59 ps before it extracted,
  ``g_path[3].u_lane_port.busy`` 112 ps after here and 54 ps after at TT extracted), so a
  correction made here would be a guess.

Placement, tree and global routing
----------------------------------

All stages ran with the flow of 32b6110 (placement at 8 threads, tree and global route at
12). Placement: +8.1 ps setup and +11.2 ps hold with ideal clocks.

The tree stage's hook printed::

    clock: u_lane0 from 97.1 to 251.2 ps for 253.8 ps, 6 delay buffers
    clock: clk_core from 580.4 to 580.4 ps for 533.8 ps, 0 delay buffers
    clock: clk_cfg from 402.6 to 595.9 ps for 580.4 ps, 8 delay buffers
    clock: lane pins 253.8 ps, lane insertion 280.0 ps, clk_core mean 580.4 ps, clk_cfg mean 598.2 ps

The register tree came out 46 ps past its target (the lane pins plus the lane's
insertion), and the hook can delay a tree but not speed it up, so with placement
parasitics the top's registers sit 46 ps after the lanes'. On the last routed top the same
estimate stood 17 ps past the target, and flat timing then put the lanes within -7 to
+10 ps of the top's mean.

The global-route hook made 10 and then 9 clock buffers stronger (the level-3 buffers of
``clk_core``'s register tree, whose loads saw up to 193 ps at SS, and two leaves below the
NoC write engine's crossing gate) and added no delay to ``clk_cfg``, which already sat
36 ps after ``clk_core``::

    clock: clk_core mean 587.4 ps, clk_cfg mean 623.8 ps at SS; 377.4 and 396.1 at FF

======================================= ======================== ========================
figure (SS setup, FF hold)              routed top of 9abc02c    this build
======================================= ======================== ========================
after the tree and its repair           +0.04 / -32.5 ps         +0.19 / -14.1 ps
hold buffers, tree stage                12,863                   12,784
after global routing, before repair     -55.3 / -43.4 ps         -61.6 / -25.9 ps
after repair                            -4.65 / +9.43 ps         -16.3 / +6.7 ps
hold buffers at global route            1,146                    867
overflow                                0                        0
slew misses after repair                not kept                 13 (12 scan-enable pins)
======================================= ======================== ========================

The one setup miss is the ``sts_lane_busy[3]`` output, as before. Setup improved by
35 ps from global route to extraction on the last routed top.
