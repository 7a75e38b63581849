Lane placement on the reduced netlist
=====================================

This is the lane run that the top's views come from. The RTL was the working tree of
19:04 (``DECODE_OPS = 2``, after the area cuts to the compress and expand engines), on top
of commit eda250a. Synthesis gave 76,902 cells (ten register files among them) and 9,007
flops in 9,102 um2. The outline came out at 111.078 x 221.130 um.

Every stage ran once, in order, with ``NUM_CORES`` = 4::

    make lane-place_repair NUM_CORES=4
    make do-lane-place_dp NUM_CORES=4
    make do-lane-views NUM_CORES=4

The detailed placement stage stopped twice on faults of its own script before this run
went through. ``check_placement`` failed on 1,260 end caps (below), and ``report_cell_usage``
takes its file by ``-file`` rather than by redirection (STA-0566). Both runs read the same
repaired database, and their timing agreed to the picosecond.

Results
-------

======================== ============= ============= =============
figure                   global place  repair        detailed place
======================== ============= ============= =============
worst setup slack (ps)   -132.9        +0.9          +1.4
total negative (ns)      -3.71         0             0
failing endpoints        132           0             0
worst hold slack (ps)    not read      not read      +7.4
standard cells           74,184        not read      74,209
cell area (um2)          not read      not read      9,645
utilisation              51.8%         not read      51.8%
======================== ============= ============= =============

Global placement took 11 minutes, repair about 2, detailed placement and the three views
about 6. The placer's final weighted congestion was 1.058. Repair worked on 6 of the 132
failing endpoints (the worst 5%), and that was enough for all of them::

    [INFO RSZ-0051] Resized 165 instances: 7 up, 0 up match, 0 down, 158 VT
    [INFO RSZ-0040] Inserted 4 buffers.
    [INFO RSZ-0049] Cloned 1 instances.

SLVT cells make up 153 of 74,209 (0.2%). The floorplan check on the global placement
passed all 13 items, and the scan chains hold 2,251, 2,252, 2,252 and 2,252 flops.

Worst paths after detailed placement
------------------------------------

The tightest paths sit in two units. In the packer, ``literal_start_read[0]`` drives
``select_literal_data`` through 16 levels (+1.4 to +7.1 ps). In the boundary decoder, the
``buffer`` window registers drive ``two_term`` and ``two_size`` through 13 to 17 levels,
and ``pointer[1]`` drives ``run_left[3]`` through 18 (+3.8 ps). The full list is in
``build/flow/lzc_lane/reports/place_paths.rpt``.

===== ====== =================================== ===================================== =====================================
slack depth  unit                                startpoint                            endpoint
===== ====== =================================== ===================================== =====================================
1.4   16     u_compress_engine.u_packer          literal_start_read[0]                 select_literal_data[6]
1.7   15     u_expand_engine.u_boundary_decoder  buffer[2][118]                        two_term[6][2]
3.8   18     u_expand_engine.u_boundary_decoder  pointer[1]                            run_left[3]
4.2   16     u_expand_engine.u_boundary_decoder  buffer[2][43]                         two_term[8][0]
===== ====== =================================== ===================================== =====================================

Open items
----------

- ``check_placement`` reports 1,260 end caps (``PHY_EDGE_ROW_*``) as not in the placer's
  rows. They are every end cap of the rows that tapcell cuts around the macros, and they
  fail in the floorplan database already, before any placement. The hard halo blockages
  are not the cause (the count stays at 1,260 with them removed). The stage now lets these
  pass and counts them, and stops on any other failure. Sign-off's placement check will
  see them until the cause is found.
- Clocks are ideal, so hold slack and the port budgets have not been read against a
  built tree.
- The lane RTL changed again after this synthesis (``lzc_expand_engine.sv`` and
  ``lzc_expand_queue.sv``), and this run does not include those edits.
