Layout of the late change
=========================

The late change (the plan, Late change) is laid into the routed base lane as a patch.
The base lane's RTL, scripts and database stay as they are, and ``make eco-lane-layout``
takes the base products from ``build/flow/lzc_lane`` and writes the ECO lane into
``build/eco/flow/lzc_lane`` under the same file names. The base products of these runs
were built with the flow of 571ed67. Every run below was made with ``NUM_CORES=2``.

How the patch is made
---------------------

``make eco-lane-synth`` synthesises the whole lane from ``build/eco/rtl`` with the base
flow's ``synth.tcl`` and settings into ``build/eco/flow/lzc_lane/1_synth.v`` (81,843
cells, 9,491.42 um2, against 81,735 and 9,489.70 um2 for the base). This is
``files.synth`` of the ECO variant, so its equivalence check compares the final ECO
netlist with the whole resynthesised lane.

``eco/cone_patch.py`` then works out what must change in the base lane's final netlist.
It simulates both netlists on 16,384 random words, with registers, ports and macro outputs
as cut points (the 75 registers that synthesis leaves unnamed are paired by their order).
An endpoint changes when its value differs, or when the new run flags reach it. Random
words seldom show a set flag, a run and one word address together, so the second rule
is needed for the bank_filled flops. Each changed endpoint gets the ECO netlist's cone,
copied gate by gate until a net matches a base net of the same value (or its inverse,
through an inverter). A net that the run flags reach is always copied. The patched base
netlist is simulated again on new words before the patch is written.

========================================  ======
Changed endpoints                         Count
========================================  ======
``wdata_in`` of both hash banks           128
``wmask_in`` of both hash banks           128
``wen_in`` and write clock gate ``ENA``   4
``bank_filled`` flops (D)                 256
new flops ``run_flag0``, ``run_flag1``    2
========================================  ======

``flow/scripts/eco_layout.tcl`` applies the patch to ``build/flow/lzc_lane/5_3_eco.odb``.
The new flops are scan twins (SDFH) on the clock leaf and scan enable of the nearest flop,
and come in just ahead of it in its chain. The dead gates of the old cones are swept,
starting only from the nets that lost a load. New cells are dealt over the rows of the two
held strips (10 x 14 um beside each bank's write pins), the bank-0 cone in the west strip
and the bank-1 cone in the east one. Only they are then legalised, with every base cell
locked. The copied cones are unbuffered, so ``repair_design`` and ``repair_timing`` run
next, and a base cell that they resize is the only base cell that may move.

``flow/scripts/eco_route.tcl`` routes the changed nets in a scratch session read from the
DEF. Every other net's wires become special wiring, which the router keeps and routes
around, and the changed nets' new wires are written out. ``flow/scripts/eco_splice.tcl``
puts them into the patched database, and the base flow's final stage and GDS follow in
the ECO folder.

Results
-------

The runs were made on 28f8daf, from the base lane of 571ed67's flow (final stage: setup
+0.35 ps at SS, hold +5.33 ps at FF, 0 routing violations). The patch and its placement::

    check: 0 endpoints of the patched base differ from the ECO netlist
    patch: 662 new cells, 516 pins reconnected
    ECO: 487 dead cells removed
    ECO: 476 new cells for the strip at (37.962, 22.14)
    ECO: 186 new cells for the strip at (64.682, 22.14)
    [INFO RSZ-0038] Inserted 86 buffers in 21 nets.
    [INFO RSZ-0040] Inserted 25 buffers.
    [INFO RSZ-0051] Resized 271 instances: 81 up, 0 up match, 0 down, 190 VT
    ECO: repair leaves 773 new cells and 64 base cells resized
    ECO: 737 new cells in the held strips, 36 outside
    ECO: 1252 nets changed, 25 cells of the base moved

Both run flags joined ``clknet_leaf_406_clk_core_regs`` and chain ahead of
``u_match_extender.tag_cursor[0][12]``. The 25 moved cells are base cells that the repair
resized, and the 36 new cells outside the strips are buffers and cells that legalisation
pushed just past a strip's edge.

=====================================  ===========  =========================================
Figure                                 Value        Run
=====================================  ===========  =========================================
cells added                            773          ``5_3_eco_layout.log``, signoff ``frozen``
cells removed (dead cones)             487          the same
cells resized                          64           signoff ``frozen``
cells moved                            25 of 300    ``scripts/cells_moved.py``, signoff
nets changed, to be rerouted           1,252        ``eco_nets.txt``
nets rerouted (signoff's count)        1,023        signoff ``frozen``, before the route
=====================================  ===========  =========================================

=====================================  ===========  =========================================
Timing                                 Base         ECO
=====================================  ===========  =========================================
setup at SS, extracted (final stage)   +0.35 ps     not run (route unfinished)
hold at FF, extracted (final stage)    +5.33 ps     not run (route unfinished)
setup through new cells, global route  n/a          +7.0 ps
hold through new cells, global route   n/a          +24.9 ps
=====================================  ===========  =========================================

The global-route figures are those of ``eco_layout.tcl`` after its repair, with global-route
parasitics on every net, and only paths through the new cells are counted. The worst
setup path runs from ``index_live0`` to ``wmask_in`` of ``u_ht1``.

``signoff run signoff/lzc_lane.toml -D variant=eco -D products=build/eco/standin --only
equiv,frozen -j 2``, with the placed and unrouted ECO database standing in for
``6_final.odb``, passed both checks::

    PASS  frozen       5 of 5 items passed, 99 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 110 s

The scratch route of the 1,252 changed nets, with 84,819 nets held as special wiring,
took 13 min for its first pass over the whole lane at two threads and 13.8 GB. Its
violations went from 4,159 after that pass to 24 after the 13th, and then stayed between
15 and 24 (M2 shorts for the most part) through the router's stubborn-tile passes, which
took 15 min each. The run was stopped after 1 h 50 min, in its 21st pass, so no wires were
written.

Not run or not checked
----------------------

The detailed route of the changed nets did not end, so the splice, the final stage, the
GDS, the views and the whole sign-off of the ECO variant were not run, and no extracted
setup or hold of the ECO lane exists. ``eco_splice.tcl`` has not run on real wires. The
violations that stayed may lie where new wires meet held wires, which the router cannot
move. Fewer router passes (``-droute_end_iter``) with a look at what is left, or rerouting
the held nets next to each violation as well, are the next things to try.

The equivalence and frozen checks ran on the placed database, so they do not cover the
routing. The random-word check of ``cone_patch.py`` is not a proof, and only signoff's
equivalence check is. ``make check-eco-moved-fault`` ran on the base lane's DEF: the count failed on the copy with 301 cells moved and counted 5 moved, 3 removed and 2 added on the other, as it must.
