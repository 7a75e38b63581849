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
both items met and failed ``slack`` and ``clocks`` only because their pending rows had
nothing left to hold (``nothing fails under the pending row ... remove the row``). It
was stopped after the IR check, the rows were removed (abcf0cc), and the whole run was
made again (``top_signoff.txt``).

The hold margin left is small (2.1 ps at FF). The hook's figures come from the flow's
session with both corners loaded, and sign-off's one-corner sessions agreed with them on
this database before the trim (-3.2 ps).
