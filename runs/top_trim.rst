Clock branch trim on the routed top
===================================

The top rebuilt around the signed-off lane (``top_relane.rst``) missed two sign-off items
with one cause. The NoC read engine's beat registers (``u_noc_read.beat_data``, 259 flops
behind the clock gate ``u_noc_read.u_beat_gate``) take ``noc_rdata`` and end scan chains
at ``scan_out``, so sign-off counts them as port registers. They reached their clock about
40 ps before the mean of ``clk_core``'s registers at SS, the earliest 47.2 ps before it,
over the 45.45 ps (5% of the period) that ``clocks`` allows. Two of them launched the two
hold misses into the staging input register (-3.2 and -0.6 ps at FF).

Branch and fix
--------------

We traced the clock path of ``beat_data[181]`` in the final database with its extracted
parasitics. The branch hangs off one leaf of the register tree through the clock gate
(already RVT), then a BUFx24 root below the gate, two BUFx24 and twelve BUFx12 leaves,
all LVT. The worst hold path at FF::

   27.1  193.7 ^ u_noc_read.u_beat_gate/GCLK (ICGx1_ASAP7_75t_R)
   18.5  212.2 ^ clkbuf_0_u_noc_read.beat_clock/Y (BUFx24_ASAP7_75t_L)
   19.1  231.3 ^ clkbuf_1_1__f_u_noc_read.beat_clock/Y (BUFx24_ASAP7_75t_L)
   23.7  255.0 ^ clkbuf_leaf_8_u_noc_read.beat_clock/Y (BUFx12_ASAP7_75t_L)
   ...
   -3.2   slack (VIOLATED)   u_noc_read.beat_data[181] to in_write_data[181]

A later launch helps the misses, but it also takes slack from the scan link
``u_noc_read.entry_data[299]`` to ``beat_data[8]`` (+9.4 ps at FF), whose launch is on
another branch. A trial in a scratch session stepped the root and its two loads from LVT
to RVT. That moved the branch +18.9 ps at SS (mean of its registers) and +5.4 ps at FF,
and left both paths with about 2 ps. Stepping the twelve leaves as well would have
broken the scan link.

The final stage now runs a design hook after it (``flow/lzc_top/final_hook.tcl``, with
``flow/scripts/clock_trim.tcl``). It names the gated clock net and the number of buffer
levels, steps each buffer one threshold voltage slower, and writes the database, DEF and
netlists again. The cells keep their layout but for the implant, so routing, fill and
the extracted SPEF stay valid. The hook fails if setup or hold ends below both zero and its
value before. From ``make top`` on commit 99917e8 (final stage and hook rerun, GDS
rewritten, 4 minutes)::

   TRIM before: u_noc_read.beat_clock, 259 registers at 432.1 ps (slow); clock clk_core mean 472.6 ps
   TRIM before: worst setup 35.0 ps (slow), worst hold -3.2 ps (fast)
   TRIM swap: clkbuf_0_u_noc_read.beat_clock BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R
   TRIM swap: clkbuf_1_1__f_u_noc_read.beat_clock BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R
   TRIM swap: clkbuf_1_0__f_u_noc_read.beat_clock BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R
   TRIM after: u_noc_read.beat_clock, 259 registers at 451.0 ps (slow); clock clk_core mean 473.0 ps
   TRIM after: worst setup 35.0 ps (slow), worst hold 2.1 ps (fast)

=================================== ====================== ======================
figure                              before the trim        after the trim
=================================== ====================== ======================
setup at SS                         +35.0 ps               +35.0 ps
hold at FF                          -3.2 ps (2 endpoints)  +2.1 ps
beat registers' mean clock at SS    432.1 ps               451.0 ps
``clk_core`` registers' mean at SS  472.6 ps               473.0 ps
=================================== ====================== ======================

Sign-off
--------

A whole ``signoff run signoff/lzc_top.toml --record`` on a clean checkout of 99917e8 read
hold and port skew met and failed ``slack`` and ``clocks`` only because their pending rows
had nothing left to hold (``nothing fails under the pending row ... remove the row``). The
rows were removed (abcf0cc), and the next run was stopped once flat timing had shown the
command-path misses below.

The run that counts is on a clean checkout of 4915d3a with the products of ``make top``
on that commit (``top_signoff.txt``, 43 minutes)::

    PASS  slack        36 of 36 items passed, 669 s
    PASS  clocks       16 of 16 items passed, 988 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1315 s
    SIGNOFF OPEN lzc_top (not signed off): 28 passed; open: mutants

Setup is +34.7 ps and hold +2.1 ps. The ``levels`` check needed a new whole lane run first
(SIGNOFF PASS on a clean checkout of a8972bb, ``lane_signoff.txt``), since the GDS stage
of 99917e8 had written the lane's GDS again. Its stamp covers ``flow/block.mk``, which
that commit changed, and a new GDS counts as a new layout.

Flat timing and the command branches
------------------------------------

``scripts/flat_timing.sh`` on both levels' final netlists and SPEF after the first trim
(99917e8) met setup everywhere, but missed hold at FF in mode ``func`` by up to 4.8 ps on
ten paths from the command registers of lane ports 2 and 3 into the lanes'
``command_tag`` and ``command_length`` registers. Lanes 2 and 3 sit 25.5 and 32.2 ps after
the top's register mean at FF, lanes 0 and 1 4.5 ps. The top's own timing reads the lanes
by their Liberty views and met these paths. The top side of each path is one inverter
(already RVT), so there was no cell to slow in place::

   290.7  290.7   clock network delay (propagated)
    31.4  322.1 ^ g_path[3].u_lane_port.lane_cmd_tag[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     8.6  330.6 v _44149_/Y (INVx1_ASAP7_75t_R)
    13.8  344.5 v u_lane3/hold15106/Y (BUFx2_ASAP7_75t_R)
   ...
    -3.6   slack (VIOLATED)

The command registers of each lane port sit behind a clock gate of their own with the same
two buffer levels. Trimming those branches of ports 2 and 3 (ecb7bad) moved their launch 4.2 ps later at FF and left
-0.4 ps on one path. The hook then also takes the 44 command registers of those ports one
threshold voltage slower (4915d3a). Flat timing on the result, at 6 threads for the final
stage and hook:

=========================== ================ ================ ================
flat timing, FF ``func``    first trim       branches         branches and
                                                              registers
=========================== ================ ================ ================
worst hold                  -4.8 ps          -0.4 ps          +1.2 ps
hold into the lanes         -4.8 ps          -0.4 ps          +6.4 ps
hold out of the lanes       +34.6 ps         +34.6 ps         +34.6 ps
worst setup                 +199.7 ps        +200.3 ps        +200.3 ps
=========================== ================ ================ ================

At SS (``func``) setup reads +0.0 ps (the lane's own +0.026 ps) and hold +19.5 ps, and
paths into and out of the lanes keep +148.9 and +159.6 ps of setup. In mode ``shift``
hold is +22.0 ps at SS and +4.5 ps at FF. The top's own final timing is unchanged by the
second step (+35.0 ps setup, +2.1 ps hold).
