First placements of the lane
============================

The lane's placement stages ran for the first time on the full netlist, in outlines sized
by ``scripts/outline.py`` (see ``outline.rst``). Three faults of the flow showed up, and one
setting was tried and withdrawn.

Cells inside the macro halos
----------------------------

The first global placement of the 94,619-cell netlist (17:41 RTL) put cells right against
the page-buffer and hash-bank macros. The floorplan check read::

    FAIL macro_halo: 298 cells within 2 um of a macro

``MACRO_HALO`` only reached tapcell, whose cut rows bind the detailed placer but not the
global one. The floorplan now puts a hard blockage over every macro that reaches 2 um
beyond its edges (clipped to the core). The pin-channel blockages at 40% and 25% stay as
they were.

Global placement is not legal, and on the 77,665-cell netlist it still left 323 cells
overlapping the new blockages. The detailed placer respects them: legalising a copy of that
database moved cells by at most 13.1 um, added 4% to the wire length, and the check then
read ``PASS macro_halo: 0 cells within 2 um of a macro``. The global placement stage now
ends with ``detailed_placement``, so the database that CI checks holds legal positions.

Buffers of the timing-driven placement
--------------------------------------

Timing-driven global placement keeps the buffers of its own repair passes (instances named
``place*``), so the same run read 55.0% utilisation against 50.0% at the floorplan. We
first dropped them (``-keep_resize_below_overflow 0``) so that the placed netlist stayed the
floorplan's. That was worse. Without them the next run read a worst slack of -24,246 ps, and
``repair_design`` in the repair stage brought it only to -1,506 ps, against -367 ps with the
placer's buffers kept. The setting was withdrawn. The floorplan check now counts the
``place*`` buffers apart and holds the rest to the utilisation window::

    PASS utilisation: 50.0% of the core without the placer's buffers (55.0% with them), target 45 to 55%

Setup repair that did not finish
--------------------------------

On the 125,905-cell netlist, ``repair_timing -repair_tns 100`` (5,349 failing endpoints)
had not finished its first pass after 25 minutes, and we stopped it. With ``-repair_tns 5``
on the 94,619-cell placement, a stack trace after 10 minutes showed it inside the buffer
removal move, estimating slews by building instance path names::

    rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    rsz::BaseMove::estimatedSlackOK(...)
    rsz::UnbufferMove::doMove(...)

The repair stage now runs ``repair_timing -setup -repair_tns 5 -skip_buffer_removal``. On a
machine loaded to about 20 runnable threads on 15 cores, that run had not printed its first
iteration after 7 minutes either, and we stopped it to keep the threads for the smaller
netlist.

============================== ================ ================ ================
figure                         125,905 cells    94,619 cells     93,495 cells
============================== ================ ================ ================
die (um)                       131.06 x 261.09  119.45 x 237.87  118.64 x 236.25
placer's buffers kept          yes              yes              no
global placement (min)         21               15               15
worst slack at placement (ps)  -370             -367             -24,246
total negative slack (ns)      -1,247           -476             -67,586
after repair_design (ps)       not run          not run          -1,506
final weighted congestion      1.061            1.105            0.958
============================== ================ ================ ================

The worst paths of the 94,619-cell placement all end in the boundary decoder: the
``pointer`` registers feed ``run_left`` through 23 to 26 levels of logic (-349 to -367 ps),
and ``two_size``, ``two_term`` and ``group_next`` follow at -270 to -290 ps. That is the
RTL's opcode pointer loop, which no setting of placement repairs by 300 ps.
