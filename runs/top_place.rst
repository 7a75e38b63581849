Top placement with the placed lanes
===================================

The top was synthesised from the 19:04 working tree with the lanes as hard macros (38,248
cells, 11,777 flops, 5,659 um2 of cells). It was placed with the views of the lane run in
``lane_place.rst`` (abstract LEF and one Liberty file a corner, each written in a session
with its own corner and from the SDC without drivers). The outline came out at
496.476 x 436.860 um (see ``outline.rst``). The run::

    make -f flow/block.mk DESIGN=lzc_top place_gp NUM_CORES=4
    make -f flow/block.mk DESIGN=lzc_top place NUM_CORES=4

Faults met on the way
---------------------

The first floorplan of the top placed the lanes 10.01 um apart, and the floorplan check
failed them (at most 10 um). ``place_macro`` moves each lane onto the routing tracks of
its pins by a few hundredths of a micron, so the lanes are now set 9.8 um apart and the
channels come out at 9.74 to 9.79 um.

The first global placement of the top stopped in its constraint check::

    Warning: There are 4 unconstrained endpoints.
      g_path[0].u_lane_port.rsp_out_data[2]$_DFF_P_/D

The lane ties ``rsp_status[2]`` low (the lane never reports status 3 or 4), so its timing
view has no arc to that pin, and the top's register of the bit has no timed path. The flow
now takes a list of such endpoints (``UNTIMED_ENDPOINTS`` in ``flow/lzc_top/config.mk``),
prints them as allowed, and still stops on any other. Sign-off reads the top by the same
views, so its ``constrained`` check will see these four registers too. The cure belongs to
the RTL: the top need not register a bit that the lane holds at 0.

A floorplan of the top also died once in the middle of its run, because its script was
edited while OpenROAD was still reading it. That run was started again unchanged.

Results
-------

======================== ============= ============= ==============
figure                   global place  repair        detailed place
======================== ============= ============= ==============
worst setup slack (ps)   -531.6        -167.3        -167.3
total negative (ns)      -323.8        -112.9        -112.3
failing endpoints        not read      1,440         not read
worst hold slack (ps)    not read      not read      +3.3
standard cells           38,534        not read      38,729
cell area (um2)          6,310         not read      6,647
utilisation              54.3%         not read      54.3%
======================== ============= ============= ==============

The floorplan and global placement took 8 minutes together, repair and detailed placement
12, most of them in the grid check. The placer's final weighted congestion was 1.007. The
floorplan check on the global placement passed all 13 items, with seven clk_core chains
of 1,667 flops and the clk_cfg chain of 108. SLVT cells make up 515 of 38,729 (1.3%).

The top misses the placement target of -45 ps by 122 ps, and the misses are on its ports,
not between its registers. Repair worked on the worst 5% of the 1,733 failing endpoints
and stopped with ``RSZ-0062 Unable to repair all setup violations``. The worst paths:

====== ====== ================== =========================== =================================
slack  depth  unit               startpoint                  endpoint
====== ====== ================== =========================== =================================
-167.3 4      top                scan_in[15]                 u_lane3/scan_in[3]
-165.7 17     u_regfile          rst_core_n                  u_regfile.desc_full
-161.2 18     top                rst_core_n                  sts_desc_level[1]
-149.6 14     top                rst_core_n                  noc_arlen[7]
-147.9 17     top                rst_core_n                  cfg_rdata[26]
====== ====== ================== =========================== =================================

- ``scan_in[15]`` enters on the west edge and runs, unregistered, about 450 um to lane 3's
  pin at the east end of the row. In the functional mode it keeps its 450 ps input budget.
- ``rst_core_n`` arrives 360 ps into the cycle (the NoC link's budget) and fans out to
  nearly every flop of the top, through a buffer tree and the reset terms of the logic.

Between registers the top is close. Timed from register clock pins only, the worst path
is ``u_dispatcher.state[5]`` to ``job_address[10]`` at -24.8 ps, and the worst
register-to-port path ends at ``scan_out[22]`` at -31.2 ps. Both are within the target.
Registering ``rst_core_n`` once inside the top, and the lane scan inputs next to the
lanes, would take the port paths out of the way. Those are changes to the RTL or to the
port budgets, and neither was made here.

Open items
----------

- ``check_placement`` reports 1,248 end caps at cut rows, as on the lane.
- The lanes' views come from a placed lane with ideal clocks, so the top's timing does not
  yet allow for the lanes' clock insertion delay.
- The lane RTL changed after the synthesis that both levels used.
