make signoff from a clean checkout
==================================

``make signoff NUM_CORES=8`` ran on a fresh clone of eab5acb, with ``build/`` linked to the
build folder of the runs recorded in ``lane_route.rst`` and ``top_route.rst``. The stage
stamps follow content, so make found every stage of both levels up to date and rebuilt
nothing::

    make --no-print-directory -f flow/block.mk NUM_CORES=8 DESIGN=lzc_lane views
    make[1]: Nothing to be done for 'views'.
    make --no-print-directory -f flow/block.mk NUM_CORES=8 DESIGN=lzc_lane gds
    make[1]: Nothing to be done for 'gds'.
    make --no-print-directory -f flow/block.mk NUM_CORES=8 DESIGN=lzc_top gds
    make[1]: Nothing to be done for 'gds'.
    scripts/signoff_all.sh

No rebuild from an empty build folder has been made. At the recorded run times it would
take about nine hours (lane routing 1 h 48 min at 10 threads, top routing 2 h 28 min at 14).

Results
-------

::

    FAIL lane_signoff (721 s)
    FAIL top_signoff (894 s)
    PASS scan_lane (153 s)
    PASS scan_top (367 s)
    PASS xcheck (13 s)
    PASS flat_timing (1158 s)
    PASS targets_lane (121 s)
    PASS targets_top (228 s)
    6 passed, 2 failed, 0 sign-off runs open

The script of eab5acb ran the two sign-off runs side by side, and the kernel's OOM killer
stopped both (9.2 and 14.7 GB each, with the flat timing's sessions beside them), before
either wrote a verdict. Up to then the top's run had failed ``slack`` and ``electrical``
and passed the other eleven checks it had reached, and the lane's had passed all nine it
had reached. The script now runs them one after the other (0ed9f63), and the top's whole
run was started again on its own (``top_route.rst``, ``top_signoff.txt``).

The scan shift simulation passed every chain: 4 of 4 in the lane (2,251 to 2,252 flops a
chain) and 24 of 24 in the top with the lanes' netlists (1,745 flops in each of the top's
seven clk_core chains, 108 in the clk_cfg chain). The four-state check passed.

Flat timing on the routed and extracted netlists of both levels::

    corner mode  | setup wns  setup tns | hold wns  hold tns | setup in  setup out  hold in  hold out | lane skew
    slow  func   |     -18.6     -247.0 |     13.0       0.0 |     74.6      145.8     52.0      68.5 | 9.0/156.4
    slow  shift  |    4330.2        0.0 |     24.4       0.0 |   4330.2     4350.8     54.0     126.2 | -11.9/140.1
    fast  func   |     182.0        0.0 |     -8.0     -49.7 |    332.1      395.0     11.8      28.4 | 10.0/107.7
    fast  shift  |    4524.4        0.0 |     -8.0     -45.3 |   4556.4     4587.2     19.9      33.3 | -15.2/107.7

The setup miss is the lanes' own (``u_boundary_decoder.pointer[3]`` to ``one_size[5][5]`` in
each lane, -18.6 ps as in the lane's sign-off), and the hold miss is the top's own
(``access_wdata`` into ``u_regfile.desc_new``, -8.0 ps as in the top's sign-off). Paths into and
out of the lanes meet both, and in func mode each lane's mean clock arrival lies within
-2.6 to +9.0 ps of the top's at SS and -7.4 to +10.0 ps at FF. In shift mode 10,527 register clock pins behind clock gates get no arrival in
OpenSTA and are left untimed there.

The ``PASS flat_timing`` above stands over those misses: the script of that run set its
exit code only for a session that printed no summary. From 5db812c it fails on any setup
or hold miss (``queue_rebuild.rst``).

The target checks passed (lane 5 of 5, top 6 of 6). Their clock figures on the routed
databases::

    lane   9007 flops, latency 318.4 to 349.4 ps (mean 330.0), skew 31.0 ps
    top    12214 flops, latency 467.8 to 591.6 ps (mean 530.6), skew 123.8 ps
    top    clk_cfg: 108 flops, latency 480.6 to 492.7 ps (mean 488.1), skew 12.1 ps
    top    lane pins 229.8 to 241.6 ps, so the lanes' registers sit 29 to 41 ps after the top's mean

The last line adds the lane's insertion from its own session to the pin arrival, which
puts the lanes about 30 ps later than flat timing does. The check prints these as figures
and judges none of them.

Clean checkout of 632f6b4
-------------------------

``make signoff NUM_CORES=10`` ran again on a fresh clone of 632f6b4, with ``build/`` linked
to the build folder of ``lane_rebuild.rst``, ``top_relane.rst`` and ``top_trim.rst``. As
before, every stage of both levels was up to date by its stamps and nothing was rebuilt.
The script took 70 minutes and printed::

    PASS lane_signoff (1074 s) SIGNOFF PASS
    PASS top_signoff (2228 s) SIGNOFF OPEN
    PASS scan_lane (80 s)
    PASS scan_top (205 s)
    PASS xcheck (6 s)
    PASS flat_timing (479 s)
    PASS targets_lane (45 s)
    PASS targets_top (82 s)
    8 passed, 0 failed, 1 sign-off runs open

The top's run ended ``SIGNOFF OPEN lzc_top (not signed off): 29 passed; open: mutants``,
with the record check passing against the figures of the top's ``--record`` run. Flat
timing gave the figures of ``top_trim.rst`` to the tenth of a picosecond. This run still
built nothing from an empty build folder; the lane was built that way by ``make lane``
(``lane_rebuild.rst``), and the top from its placed state.
