Lane detailed routing, ECO and sign-off
=======================================

The lane's globally routed database of a232c5a's flow (``lane_clock_route.rst``) was
routed in detail with the flow of dad8831, 10 threads, beside the top's global and
detailed routing. The router needed five passes and 1 h 48 min, with a peak of 26.6 GB::

    [INFO DRT-0199]   Number of violations = 31453.      (0th pass, 31 min)
    [INFO DRT-0199]   Number of violations = 5236.       (1st, 33 min)
    [INFO DRT-0199]   Number of violations = 4196.       (2nd, 28 min)
    [INFO DRT-0199]   Number of violations = 151.        (3rd, 14 min)
    [INFO DRT-0199]   Number of violations = 5.          (4th)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

It used 522 mm of wire (M2 144, M3 213, M4 112, M5 46, M6 7 mm) and 912,293 vias.

First whole sign-off run
------------------------

The final stage (fill, extraction with OpenRCX) gave -18.6 ps of setup at SS on the
boundary decoder's pointer loop, 7 endpoints, and +4.5 ps of hold at FF. The first whole
``signoff run signoff/lzc_lane.toml`` on that database agreed to the picosecond on setup,
and failed four items besides:

========================== ================================================================
item                       result
========================== ================================================================
placement/legal            1,260 end caps "not placed in rows"
structure/constant_output  ``rsp_status[2]``
electrical/slew at FF      29 pins over 0.32 ns, worst 0.338 ns
slack/setup/func/SS        -18.6 ps, 7 of 19,464 endpoints
========================== ================================================================

The end caps sit in the rows that tapcell cut, inside the partial placement blockages
(``-max_density 40``) beside the macro columns. The detailed placer's check counts a
blocked site as outside the rows; with the blockages removed from a copy of the database,
``check_placement`` passed. The final stage now removes them before fill.

A lane answers only OK, RAW or DECODE_ERROR, so bit 2 of its three-bit status is always
low. It is listed under ``[[allow]]`` with that reason.

The 29 slow pins are loads of one net (``net10296``), driven by a BUFx10 whose own edge
is 13 ps, 65 loads about 30 um away on M2 and M3. The wire alone slows the far loads to
338 ps at FF, where the kit's limit is 320 ps. The resizer's own estimate of the net does
not show it, so ``repair_design`` left it.

ECO
---

The new ``eco`` stage (``flow/scripts/eco.tcl``) works on the routed database: extraction,
the SDC read after it, ``repair_design``, a buffer for the far loads of each net that still
breaks the slew limit, setup and hold repair without pin swaps, clones or buffer removal,
legalisation of the new and resized cells only, and rerouting of the nets whose pins
changed or moved::

    ECO: 1 buffers for far loads
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 77 hold buffers.
    ECO: 172 nets to reroute

The repair itself closed the lane with extracted parasitics (setup -18.6 to +0.2 ps with
five cells swapped to a faster threshold voltage, hold +4.5 to +10.0 ps with 77 buffers,
and one buffer for the 45 far loads of ``net10296``). The rerouting did not work. Its
first run, with 8 threads, and the second, with 4, were stopped by the kernel's OOM
killer at 30 and 26 GB beside the top's routing. The third, alone with 8 threads, took
32 GB and 25 minutes for its first pass, and routed the whole lane again over the wires
already there::

    Completing 60% with 1858316 violations.
    Completing 100% with 2961660 violations.
    Error: checkConnectivity break, net cmd_length[9]

6,685 nets, most of which the ECO had not touched, were reported broken, and no database
was written. The stage stays in the flow, with ``ECO_REPAIR = 0`` for both levels, so the
final stage takes the routed database as it is, until the incremental routing works.

A later probe (``detailed_route -droute_end_iter 1`` on the routed database in
a new session, 3 threads, nothing changed, no global-route call) showed that the router
lays every net again from its guides even when nothing has changed: track assignment took
the full 361,825 vertical and 249,400 horizontal wires, and memory reached 23 GB at 30%
of the first pass. There, with the stored guides, the pass kept to 8 violations at 30%
(stopped then), against 1,165,687 at the same point in the ECO. So the stored wires are
not the cause on their own; the ECO's ``global_route -end_incremental`` gave the router
guides that no longer match the wires left in place (probably; not proven), and it routed the nets again inside
the new guides on top of the old wires. The fix for the next ECO is the one the sign-off command's notes
describe (``signoff help closing``): destroy every signal net's wires after the incremental global route, keep the
guides, and route in detail from there, which costs about as much as the first detailed
route (1 h 48 min and 26.6 GB at 10 threads), so it cannot run beside another route on
this machine. It has not been run.

Second whole sign-off run
-------------------------

The lane was then taken to the final stage as routed (flow of 5bf1e85: blockages removed
before fill, ``rsp_status[2]`` allowed), streamed to GDS and given its views, and a whole
``signoff run signoff/lzc_lane.toml`` was made on it (32 minutes)::

    FAIL  electrical   11 of 13 items passed
    FAIL  slack        35 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    FAIL  rtl          4 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL lzc_lane (not signed off): 23 passed; failed: rtl, slack, electrical, record; open: mutants

Placement, structure, grid, equivalence with the synthesised netlist, crossings, clocks,
power, DRC, LVS, routing and IR drop passed. Setup (-18.6 ps) and the slew of one net
failed as in the first run. Sign-off's power figure is 69.2 mW.

The ``rtl`` check, which compares the final netlist with the RTL by proof and over random
cycles where the proof is incomplete, found 1,622 of the final registers with no RTL
register of their name, 2,966 registers only in the final netlist (with names such as
``_142831_``), 296 macro inputs that it could not match, and 48 registers whose next
states differ (``expand_pb_write_data[8]`` to ``[15]``, ``entry_in_flight[1]``). The
final netlist equals the synthesised one (``equiv``) and the bench passes on both netlists
(``gatesim``), so the difference lies between the RTL and the synthesised netlist as this
check reads them. Its cause has not been analysed; it stands in ``tb/pending`` with the
other two misses. The ``record`` error asks for a run with ``--record``. That run, with the three
misses in ``tb/pending``, ended::

    SIGNOFF OPEN lzc_lane (not signed off): 23 passed; open: mutants, rtl, slack, electrical

and wrote ``runs/signoff.csv``; its output is in ``runs/lane_signoff.txt``.

A later ``rtl`` check alone (``--only rtl``, clean checkout of 0ed9f63, same databases) gave the
same counts. Its list of unproved points (``points.txt``) shows where the unmatched
registers lie: 1,622 RTL registers of arrays and wide words (``u_copy_executor.lay_data``
192, ``u_compress_engine.word_queue`` 192, ``u_boundary_decoder.window`` 128,
``group_next`` 110, ``entry_cursor`` 100 and smaller groups) have no register of their name
in the netlist, whose 2,966 unnamed flops (``_142831_`` and on) stand for them. The 48
differing registers (``older_bytes`` 16, ``expand_pb_write_data`` 8, ``source_reach`` 6,
``one_term`` 5 and a few more) are fed by such registers, so they are compared from start
states that don't correspond, which is probably why they differ; that has not been shown.
The top's ``rtl`` check, whose registers keep their names, passes. The synthesis script
already renames flops after their wires before mapping, so the names are lost at a later
step; finding it and rebuilding the lane is left for the next pass.

Why the lane's ``rtl`` check fails
----------------------------------

The paragraph above is wrong about the names. The final netlist does hold registers of
those names, but indexed differently. The RTL reading names an element of an unpacked
array by entry and bit (``u_boundary_decoder.buffer[47][6]`` of ``logic [7:0] buffer [48]``),
while synthesis had merged the array's entries into wide memory words before mapping them
to flops, so the netlist holds ``u_boundary_decoder.buffer[0][100]`` and the like (word 0,
bit 100). The whole lane run of 4896cb3 lists 1,612 RTL registers without a partner and
2,966 netlist registers only in the netlist (720 of them ``buffer``, 240 each
``one_size`` and ``two_size``, and smaller groups of other arrays). Other registers,
``hold_data[0]`` for one, are in both lists although the netlist has
``hold_data[0]$_DFF_P_``, probably because they are fed by the unmatched arrays.

A small module with an array written four entries at a time reproduces the names in
Yosys. ``synth`` widens the memory's ports (``memory_share``), and ``memory_map`` then
names each flop by wide word and bit. Running ``proc`` and ``memory -nowiden`` before
``synth`` keeps one word an entry and gives ``buffer[5][3]$_DFFE_PP_``, with the same
number of flops and two more cells in that module. The change goes into
``flow/scripts/synth.tcl`` with the next rebuild of both levels; the lane's ``rtl`` check
stays in ``tb/pending`` until then.
