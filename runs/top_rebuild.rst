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

Routing and the final database
------------------------------

Detailed routing (14 threads) took 1 h 44 min in 7 passes (18,023, 2,065, 1,062, 12, 4, 4
and 0 violations) with a peak of 23.6 GB, against 2 h 28 min on the last routed top, and
left no antenna violation. The final stage (fill, extraction at SS and FF) reported:

======================================= ======================== ========================
figure                                  routed top of 9abc02c    this build
======================================= ======================== ========================
setup, SS                               +30.1 ps                 +18.5 ps
hold, worst corner                      -8.0 ps (FF)             -19.2 ps (SS)
slew misses (final report)              74                       20
hold buffers in the final netlist       about 14,000             13,651
clk_core and clk_cfg means, SS          494.3 and 459.0 ps       556.3 and 544.5 ps
======================================= ======================== ========================

The last two rows of means come from sign-off's figures for the old top and from
``scripts/check_targets.sh`` for this one (both extracted, late arrivals at SS).
``clk_cfg`` now sits 12 ps ahead of ``clk_core`` instead of 35 ps, and the 14
``access_wdata`` to ``desc_new`` hold misses are gone.

The new hold misses are scan links. Every one starts at a register of the NoC write
engine's crossing buffer (``u_noc_write.crossing_q``), whose clock comes through the
engine's crossing gate, and ends at a ``u_gearbox_in.buffer_data`` register on the
register tree::

    434.1 ^ u_noc_write.crossing_q[84]$_DFF_P_/CLK
    508.0 v g_path[1].u_gearbox_in.buffer_data[253]$_DFF_P_/SI
    539.3   clock network delay at the capture register (SS)
    -19.2   slack (VIOLATED)

The gated branch sits about 100 ps ahead of its neighbours after extraction. With
global-route parasitics the hold repair had closed these links at +6.7 ps, so their slack
moved by 26 ps between the two estimates. The hook had also made two leaf buffers of that
branch stronger, which speeds the branch up. The slew misses left are five placement repair
buffers at SS (worst ``place7778/Y``, 357 ps) and 16 scan-enable pins of the same engine at
FF (worst 327 ps), against 74 pins before.

Sign-off and the own checks
---------------------------

``signoff run signoff/lzc_top.toml --only macros,clocks`` (clean checkout of 85ff1aa)
passed both checks on their own items. Its only failures were the pending rows of the
earlier top (``lef/lzc_lane``, ``port_skew*``, ``slew*``), which nothing fails under any
more, so they were taken out of ``tb/pending``. A whole run with ``--record`` was then
started on a clean checkout of a3e80c2. The kernel stopped it after its first checks
(15 GB), when the scan shift simulation's compile and flat timing had started beside it,
and a new whole run followed on its own. The first checks read::

    OPEN  electrical   9 of 13 items passed
          fail slew/func/SS: 5 pins over; worst place7778/Y 0.3565 ns (at most 0.32)
          fail slew/func/FF: 16 pins over; worst u_noc_write.read_q[152]$_DFF_P_/SE 0.3269 ns
    OPEN  slack        30 of 36 items passed
          fail hold/func/SS: -0.019172 ns, u_noc_write.crossing_q[84]$_DFF_P_/QN to
               g_path[1].u_gearbox_in.buffer_data[253]$_DFF_P_/SI; 32 of 26181 endpoints miss
          fail hold/func/FF: -0.014444 ns ...; 157 of 26181 endpoints miss

The new whole run, alone on the machine, took 1 h 39 min (DRC 440 of the die's 2,200
windows) and ended::

    SIGNOFF OPEN lzc_top (not signed off): 25 passed; open: mutants, slack, electrical, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

DRC, LVS, routing, ``macros``, ``clocks``, ``rtl``, equivalence, gatesim, power (332.5 mW)
and IR drop pass. ``levels`` is open because the lane's own run is OPEN, and ``record``
wrote ``runs/signoff.csv``. The excerpt is in ``top_signoff.txt``.

Setup passes at every corner. The project's own checks ran on the same databases, one by
one with the commands of ``scripts/signoff_all.sh``: the scan shift simulation passed 24 of
24 chains (340 s), the target checks 6 of 6 (55.0% utilisation, 1.135 aspect, channels
9.74 to 9.79 um, 1.0% SLVT, pin sides and order), and flat timing gave::

    corner mode  | setup wns  setup tns | hold wns  hold tns | setup in  setup out  hold in  hold out | lane skew
    slow  func   |     -18.6     -247.0 |    -19.2    -178.7 |     40.2      108.4     41.0      45.8 | -26.5/155.4
    slow  shift  |    4297.6        0.0 |     23.5       0.0 |   4297.6     4383.0     57.4     126.5 | -41.4/155.4
    fast  func   |     199.4        0.0 |    -14.4    -637.1 |    308.3      434.2     -9.3      16.3 | -23.0/119.4
    fast  shift  |    4534.8        0.0 |     -4.6       -9.4 |   4534.8     4623.7     25.0      39.3 | -37.2/119.4

The setup miss is the lanes' own loop, and the hold misses inside the top are the scan
links above. Lanes 0 and 1 sit 20 to 23 ps ahead of the top's mean at FF, lanes 2 and 3
within 2 ps, and one path into lane 2 misses hold by 9.3 ps
(``g_path[2].u_lane_port.lane_cmd_tag[5]``, clocked at 282.5 ps, 72 ps before the top's
mean, into ``u_lane2/command_tag[5]`` at 365.2 ps). The top's sign-off times the lanes by
their Liberty views, which gave about 7 ps more hold slack than flat timing on the earlier
top; whether this path is among its 157 misses at FF has not been read.

Next steps
----------

- A hold and slew ECO on the routed top, with every signal wire destroyed and rerouted
  (about 1 h 45 min of routing at 14 threads).
- Estimates that follow extraction, so that the tree and global-route stages see the
  extracted skew of gated branches. OpenROAD's public source scales its estimates to a
  SPEF that has been read; that has not been tried with the installed version.
- The tree hook should move the lane feeds later when the register tree comes out past its
  target, so that lanes 0 and 1 stop running ahead.
