Top global routing and its failing paths
========================================

The top's placed database of c8f5868's flow and its tree of a232c5a's flow were routed
globally with the flow of dad8831 (4 threads), against the lane's views after its own
tree. Routing is easy, and timing is not::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total         16394984       1089408            6.64%             0 /  0 /  0
    after repair
    worst slack max -178.88
    tns max -14000.17
    worst slack min 10.01

Setup repair at global route moved nothing that mattered (-180.9 to -178.9 ps). The
failing endpoints, read on the same database (``make -f flow/block.mk DESIGN=lzc_top tcl``
with a reading script, 4 threads), fall into a few groups:

=================================================== ========= ==========
endpoint group                                      endpoints worst (ps)
=================================================== ========= ==========
``u_noc_read.g_entry[e].u_gate/ENA``                2         -179.7
``u_noc_write.g_store[e].u_gate/ENA``               4         -104.1
``u_noc_read.ar_address``, ``ar_left``              172       -99.9
``u_lane3/scan_in[0..3]`` (func mode)               4         -84.2
``noc_araddr`` registers                            35        -83.1
``cfg_wready``, ``cfg_awready``, ``cfg_arready``    3         -71.0
``u_noc_write.aw_address``                          34        -69.7
``u_regfile.g_desc[e].u_gate/ENA``                  8         -65.8
``noc_wdata`` registers and ``u_wdata_gate/ENA``    31        -48.5
=================================================== ========= ==========

Causes
------

Most of these paths start at a NoC input. The plan gives a NoC input 909 - 360 - 27 =
522 ps to its first register and has it go straight into a flop, but the RTL takes
``noc_rvalid`` into the enable of the R buffer's clock gates, ``noc_wready`` into the
W store's gates, and ``noc_arready`` and ``noc_awready`` through the AR and AW issue
logic (8 to 10 levels) into the address registers::

    360.0 1100.6 ^ input external delay
     75.9 1176.5 ^ noc_rvalid (in)
    ...
     33.9 1389.5 ^ u_noc_read.g_entry[0].u_gate/ENA (ICGx1_ASAP7_75t_R)
          1321.2 ^ u_noc_read.g_entry[0].u_gate/CLK (ICGx1_ASAP7_75t_R)
    -84.4 1209.8   library setup time
          -179.7   slack (VIOLATED)

A clock gate is the worst end for a late input, because it is clocked well before the
flops it gates. Read late at SS with global-route parasitics, the gates of 256 flops sit
at 470 to 540 ps and their flops at 630 to 700 ps; gates of 22 to 93 flops sit about
100 ps ahead of theirs.

The tree is deep. The top's register tree alone is about 590 ps, and with 5% OCV and no
common path between a port's reference register and the capturing flop, a port path
loses about 60 ps to derating on top of the 27 ps of uncertainty.

The port budgets also counted from the wrong register. The SDC picks the register
nearest the mean clock arrival when it is read, and the stages read it before any
parasitics. With placement parasitics the register it picked
(``g_path[0].u_gearbox_in.out_ready``) sits at 669.7 ps midway between early and late,
against a mean of 614.7 ps, so every input looked 55 ps worse and every output 55 ps
better than sign-off will see them. The final stage now reads the SDC after extraction
(49a748b). The tree and global-route stages still read it early, which is left for the
next pass, since the change reruns both levels from the floorplan.

The three ``cfg_*ready`` flops take the raw ``rst_core_n`` (``top_reset.rst``), whose pin is
on the west edge, about 400 ps of wire from the AXI4-Lite pins at the east end of the
north edge. The lane 3 ``scan_in`` paths are scan links that the func mode times through
the lane's view, and the top's chain reaches lane 3 from a flop far from its pins.

Fixes
-----

The NoC engines are changed so that every NoC input goes into a flop first, as the plan
says (``rtl/top/lzc_noc_read.sv``, ``rtl/top/lzc_noc_write.sv``). This pass went on
routing the top built from the RTL before that change, to reach a GDS and a sign-off run
early, which it did not (below). The next pass also needs the SDC read after
parasitics in every stage, scan stitching that ends the chain into each lane at a flop
beside the lane's pins, and a shallower register tree.

Detailed routing of this pass
-----------------------------

The globally routed top was routed in detail with 4 threads beside the lane's routing and
ECO. The first pass took 2 h 7 min and 18.4 GB and left 17,501 violations, and the second
had reached 20% (15,308 violations) 40 minutes later. At that rate it could not end in the
session, and the database is from the RTL before the freeze, so the run was stopped. The
freed memory went to the lane's ECO, which the kernel had stopped twice beside this run.
This pass therefore has no routed top, no top GDS and no sign-off run of the top.

The frozen RTL placed
---------------------

The frozen RTL (2ea7824) was synthesised and placed with the flow of 289740f in a folder of its
own (``BUILD_DIR=build/flow_frozen``, 3 threads), against the same placed lane views:
39,039 cells after synthesis (38,763 before the change) with 12,322 flops (11,767), and
after detailed placement +1.8 ps of setup and +11.2 ps of hold with ideal clocks, against
+2.2 ps and +4.3 ps for the top of 52daa7e. Global placement read -316.0 ps before the
repair, against -165.8 ps; its paths were not read, since the repair stage that buffers
the high-fanout nets closed them.

Its tree and global routing (flow of 289740f, 6 threads, same lane views after the lane's
tree) show what the change bought::

    clock: lane pins 256.8 ps, lane insertion 321.6 ps, clk_core mean 575.6 ps, clk_cfg mean 573.5 ps
    after repair                      (tree stage)
    worst slack max 1.42
    worst slack min -32.46
    after global route
    worst slack max -53.84
    after repair                      (global-route stage)
    worst slack max -3.47
    tns max -3.47
    worst slack min 10.01

========================================= ============================ ============================
figure (SS setup, FF hold)                RTL of 52daa7e               frozen RTL (2ea7824)
========================================= ============================ ============================
setup after the tree stage                -88.4 ps                     +1.4 ps
hold after the tree stage                 +8.7 ps (12,305 buffers)     -32.5 ps (12,839 buffers)
setup after global routing and repair     -178.9 ps, 402 endpoints     -3.5 ps, 1 endpoint
hold after global routing and repair      +10.0 ps                     +10.0 ps (1,146 more)
global-route overflow                     0                            0
========================================= ============================ ============================

The one setup miss left is the ``sts_lane_busy[3]`` output. The hold repair of the tree
stage stopped at -32.5 ps (RSZ-0064, 7,465 endpoints before it), and the global-route
stage closed it. Its electrical check leaves 72 scan-enable pins over the 320 ps slew
limit (``u_noc_read.entry_data`` and ``in_write_data`` flops, worst 409 ps), because the
scan enable is a constant in func mode and ``repair_design`` skips constant nets. These
databases are in ``build/flow_frozen``; the next pass builds them in the normal folders.

The frozen top balanced to the routed lane
------------------------------------------

Flat timing of the databases above put the lanes' registers 66 to 90 ps ahead of the
top's, and paths out of the lanes missed hold by up to 49.1 ps at FF. The top's tree had
been balanced to the lane's views after its tree, whose insertion (max_clock_tree_path
321.6 ps at SS) is 22 ps above the routed lane's (260.2 to 299.8 ps), and to the latest
lane register rather than the middle of the lane's spread. Two changes follow:

- from its tree on, the top reads the routed lane's views (``flow/lzc_top/config.mk``),
- the tree hook aims the top's registers at the lane pin plus the middle of the lane's
  spread (280.0 ps), and reads the SDC again once the delays are in and the wires are
  estimated, so that the port budgets count from a register near the new mean
  (``flow/lzc_top/clock.tcl``).

The frozen top's synthesis and placement from ``build/flow_frozen`` were taken over
unchanged (the same RTL, scripts and placed lane views, compared byte for byte), and the
tree and global routing were run again in ``build/flow`` with 12 threads (11 and 28
minutes)::

    clock: lane pins 254.0 ps, lane insertion 280.0 ps, clk_core mean 551.2 ps, clk_cfg mean 548.8 ps
    after repair                      (tree stage)
    worst slack max 0.04
    worst slack min -32.46
    [INFO RSZ-0032] Inserted 12863 hold buffers.
    after repair                      (global-route stage)
    worst slack max -4.65
    tns max -8.76
    worst slack min 9.43

The three setup misses left are the ``sts_lane_busy[0]``, ``[1]`` and ``[3]`` outputs (-4.65,
-0.06 and -4.06 ps), and the same 72 scan-enable pins stand over the slew limit.

Flat timing of this database (its netlist with parasitics estimated from global routes,
the routed lanes with their SPEF, ``scripts/flat_timing.sh``) first read -31.7 ps of hold
out of the lanes at FF. The worst path, read again in the top's own session, showed that
the flat script gave each net across a lane's edge only the lane's half of its parasitics
(1.0 fF and no wire delay on ``u_lane3/dst_data[62]``, against 14.5 fF and 20.9 ps in the
top's session). OpenSTA's top-level ``read_spef`` starts a new network for every net it
names, so reading the top's SPEF after the lanes' dropped the lanes' halves. The script
now reads the top first, stops on any warning from the reader, and fails when a driver
with loads is left without parasitics or reaches only part of its loads (seen to fail on a
truncated top SPEF, on a top SPEF without one boundary net, and on a lane SPEF with one
port renamed). On the same path the flat slack went from -31.7 to +10.9 ps, against +18.2
ps in the top's own session::

    before   1.0    5.4   10.8  377.7 v u_lane3/output14457/Y (BUFx2_ASAP7_75t_L)
                    5.4    0.0  377.7 v g_path[3].u_lane_port.u_dst.g_double.spare_data[62]$_DFF_P_/D
    after   14.5   35.7   18.7  393.4 v u_lane3/output14457/Y (BUFx2_ASAP7_75t_L)
                   78.9   21.7  415.1 v g_path[3].u_lane_port.u_dst.g_double.spare_data[62]$_DFF_P_/D

=================================== ================ ================ =================
flat timing (worst slack, ps)       tree to the      routed views,    routed views,
                                    tree views       old SPEF reads   both halves read
=================================== ================ ================ =================
lanes' mean minus top's mean, SS    -66 to -90       -40 to -64       -27 to -52
SS func setup                       -55.5            -36.9            -27.9
SS func setup into the lanes        +52.0            +60.1            -4.4
SS func hold out of the lanes       -46.7            -19.0            +37.7
FF func hold (worst anywhere)       -49.1            -31.7            -0.8
FF shift hold                       -42.4            -23.5            -1.6
=================================== ================ ================ =================

The first column is the earlier top (balanced to the lane's tree views), read with the old
script. With both halves read, hold out of the lanes passes in every mode, and the worst
hold paths lie inside the top (``noc_rdata[156]`` into ``u_noc_read.beat_data[156]`` at
-0.8 ps, ``noc_wready`` into ``u_noc_write.w_taken`` at -1.6 ps in shift). The worst setup
paths are the ``sts_lane_busy[0]`` output (-27.9 ps) and, into the lanes, ``scan_in[15]``
through ``u_lane3/input14332`` to a scan flop, a scan path timed in func mode (-4.4 ps). The
top's register tree is still later with global-route parasitics (606.6 ps mean) than with
the placement estimate that the tree stage balances against (551.2 ps). The lane's view
has one table per output arc for early and late alike, and on the path above the top's
session reads 7 ps more hold slack than flat timing does.

Detailed routing, final stage and GDS of the frozen top
-------------------------------------------------------

The globally routed database above was routed in detail alone with 14 threads (flow of
9abc02c). The router needed seven passes and 2 h 28 min, with a peak of 24.2 GB, and no
antenna repair was needed::

    pass 0   18,672 violations      pass 4   10
    pass 1    2,259                 pass 5    8
    pass 2    1,344                 pass 6    8
    pass 3       41                 pass 7    0 (stubborn tiles)
    [INFO ANT-0002] Found 0 net violations.

The final stage (fill, extraction, timing with the SDC read after the SPEF) and the GDS
followed (35 minutes together)::

    worst slack max 30.10
    tns max 0.00
    worst slack min -8.01
    tns min -49.70

Setup at SS came out 35 ps better than at global routing, and the three status outputs now
meet it. Hold at FF misses by up to 8.0 ps on paths from ``access_wdata`` (``clk_cfg``) into
``u_regfile.desc_new`` (``clk_core``), a crossing between the two related clocks whose trees
the tree stage balanced with placement parasitics. 76 pins stand over the 320 ps slew limit
at SS with extracted parasitics: 16 outputs of buffers that the placement-stage repair put
in (``place8209`` at 431 ps the worst), 49 pins of synthesised gates, 8 of the
``g_path[0].u_gearbox_out`` word registers and 3 others. The global-route repair saw none of
them with its estimate. Both need an ECO on the routed
database, which costs a full detailed route on this router (``lane_route.rst``).

The layout picture is ``lzc_top_routed.png`` (``scripts/gds_picture.py`` with M8 and M9 left
out): the four lanes along the south edge, the staging SRAMs and the top's logic north of
them.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/lzc_top.toml --record`` on the routed top (clean checkout of 0ed9f63,
beside the end of the flat timing and a lane ``rtl`` check) is excerpted in
``top_signoff.txt``. It confirms the hold and slew misses above (-8.0 ps on the same 14
endpoints, 74 slew pins at SS against the flow's 76), and found three more:

- ``macros``: the top was placed and routed against the placed lane's abstract, whose
  obstructions on M1 to M6 and the threshold-voltage layers start at y = 0.517 um, while
  the routed lane's start at 0.175 um. Every other shape and pin agrees. The top's flow
  reads ``views_place/lzc_lane.lef`` at every stage (``MACRO_LEFS``); the next build of the
  top must read the routed abstract, which reruns the top from its floorplan.
- ``clocks``: 3 of the 704 port registers sit up to 59 ps from the mean clock arrival at
  SS (``u_noc_read.beat_data[211]``), over the 45.5 ps bar, in the 124 ps spread of the top's
  register tree, and two clock pins of ``u_noc_write.crossing_q`` reach 77 ps of clock slew
  at TT (bar 60 ps).

All five stand in ``tb/pending`` now. The run ended::

    PASS  drc          3 of 3 items passed, 6612 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail lzc_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL lzc_top (not signed off): 23 passed; failed: macros, clocks, levels; open: mutants, slack, electrical

DRC (440 windows of the top's GDS, 1 h 50 min, 25 minutes of it beside a CI run), LVS and
the routing check passed. ``levels`` reads the lane's own sign-off report, which the lane's
run in ``make signoff`` had emptied before the kernel stopped it; with the lane's run OPEN it
can at best leave the top open. A new whole run of the lane followed (SIGNOFF OPEN, 24
passed, ``lane_signoff.txt``), after which ``--only levels`` on the top reads::

    OPEN  levels       0 of 1 items passed, 16 s
            fail lzc_lane: build/signoff/lzc_lane/report.json says OPEN [open: listed at the block's level]

The top's whole-run verdict stands until another whole run of the top.
