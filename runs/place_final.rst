Both levels placed on commit ae2cd96
====================================

The lane and the top were taken through detailed placement once more on the committed
RTL of ae2cd96, which holds the reworked expand engine and the top's registered core
reset, from a clean clone with ``make top-place NUM_CORES=4`` beside the CI run. The lane's
views came from the same run.

=========================== ===================== =====================
figure                      lzc_lane              lzc_top
=========================== ===================== =====================
cells, synthesis            77,411                38,313
die (um)                    111.294 x 221.670     497.340 x 437.670
utilisation, floorplan      49.9%                 54.0%
worst setup, global place   -46.6 ps              -538.9 ps
worst setup, repair         +1.0 ps               -178.7 ps
worst setup, detail place   -2.0 ps               -179.0 ps
total negative, detail      -2.6 ps               -76.3 ns
worst hold, detail          +7.5 ps               +3.1 ps
placed cells (no taps)      74,269                38,879
cell area (um2)             9,657                 6,652
SLVT share of cells         0.07%                 0.94%
=========================== ===================== =====================

Slack is at the slow corner with 5% derates and 27 ps of setup uncertainty and ideal
clocks. The lane's worst paths (``reports/place_paths.rpt``)::

    slack_ps  depth  unit                                startpoint            endpoint
    -2.0      17     top                                 boundary decoder pointer[1]  expand_src_ready
    -0.6      18     u_expand_engine.u_boundary_decoder  pointer[1]            pointer (next)
    1.5       15     u_expand_engine.u_boundary_decoder  buffer_end[2]         two_ready

The boundary decoder's opcode pointer loop is the lane's worst path, as the plan expected,
and it closes within the target of -45 ps.

The top misses. Registering ``rst_core_n`` once in the top (commit f7ff1cb) took the
register file and the NoC engines off the reset's path, but the cfg bridge still takes
``rst_core_n`` itself, and its read-data registers now lead the list::

    -179.0    20     top    rst_core_n    cfg_rdata[11]$_SDFFE_PN0P_/D
    -173.8    19     top    rst_core_n    cfg_rdata[7]$_SDFFE_PN0P_/D
    -166.9    19     top    rst_core_n    cfg_rresp[1]$_SDFFE_PN0P_/D

The reset enters 360 ps into the cycle and passes 19 to 20 levels of the bridge's response
logic. The bridge needs the raw reset only to drop its ready outputs at once; its response
registers can take a registered copy, as the core side does. The lane 3 scan input that led
the earlier run (``runs/top_place.rst``) is still unregistered across the die. Neither fix
was made in this session. The end caps at cut rows fail ``check_placement`` at both levels,
as before.
