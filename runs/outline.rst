Outlines sized from the netlists
================================

The plan fixed the lane at 78 x 156 um and the top at 354 x 328 um. Both were sized for a
lane of about 26,000 cells (3,250 um2), and the lane netlist came out three to four times
larger (see ``lane_floorplan.rst``). We keep the specification's targets, which are ratios,
and let the outlines follow the netlists instead:

============ =========================== ===================================
level        aspect (width to height)    utilisation at the floorplan
============ =========================== ===================================
lzc_lane     1:2                         50% (cells, taps and macros over the core)
lzc_top      1.1:1, 1.2:1 at the widest  54% (cells, macros and lanes over the core)
============ =========================== ===================================

How the outline is derived
--------------------------

``scripts/outline.py`` runs at the start of every floorplan and writes
``build/flow/DESIGN/outline.tcl``, which the floorplan reads. It takes the cell area from
the Yosys statistics of the netlist and the macro sizes from their LEF files, and then:

- drops the buffers that the floorplan removes before placement,
- adds the growth of each DFFHQNx1 (0.292 um2) into its SDFHx1 scan twin (0.365 um2),
- adds an estimate of the tap cells (two end caps a row and a tap every 50 um of row, none
  under macros),
- divides by the utilisation and sets the aspect ratio,
- rounds the core up to whole sites (0.054 um) and rows (0.27 um) and adds the die margin
  (0.54 um on the lane, 1.08 um on the top).

At the top, the core must also hold the row of four lanes, 10 um apart, with 10 um at
either end. When the row is the wider of the two, the core takes the row's width and
enough height for the utilisation, but never less than width / 1.2.

The macro places are computed from the outline by the block floorplans, so no coordinate
assumes a particular size. The lane's page-buffer columns stand against the west and east
core edges, the hash banks back to back on the snapped centre line at the south edge. The
top's lanes are centred along the south edge, and each staging pair is centred on its
quarter of the core width, midway between the lanes and the north edge. Pin ranges in
``flow/pin_order.txt`` are fractions of the edge.

The floorplan check (``scripts/check_floorplan.tcl``) holds the placed database to the
derived outline, to the aspect ratio of its core and to the utilisation window.

Figures
-------

The lane's outline followed five syntheses of the RTL during the day. The die includes
the 0.54 um margin on each side, and utilisation is at the floorplan, as derived.

============ ========== ========= ========== ========== ================= ==============
RTL of       cells      flops     cell area  placed     die (um)          utilisation
                                  (um2)      area (um2)
============ ========== ========= ========== ========== ================= ==============
plan         26,000     not given 3,250      3,250      78 x 156          50%
16:25        125,905    10,928    14,162     13,947     131.058 x 261.090 50.0%
17:41        94,619     9,847     11,065     11,089     119.448 x 237.870 50.0%
17:58        93,495     9,589     10,885     10,905     118.638 x 236.250 50.0%
18:33        77,665     9,008     9,191      9,289      111.510 x 221.940 50.0%
19:04        76,902     9,007     9,102      9,195      111.078 x 221.130 50.0%
============ ========== ========= ========== ========== ================= ==============

Cells count the ten register files, and placed area is the standard-cell area after
buffer removal and the scan swap. The macros add 2,809 um2 and the taps about 90 um2.

The top's own logic is 38,248 cells (11,777 flops, 5,659 um2). With the 19:04 lane, the
row of lanes with its margins needs 494.3 um, which is more than the 1.1:1 shape asks for,
so the row sets the width:

============ ================= ================== ============ ==============
top          die (um)          core (um)          core shape   utilisation
============ ================= ================== ============ ==============
plan         354 x 328         351.8 x 325.9      1.08:1       54%
19:04 lane   496.476 x 436.860 494.316 x 434.700  1.14:1       54.0%
============ ================= ================== ============ ==============

The lanes take 98,251 um2 of the top's 214,879 um2 core, the staging macros 11,172 and the
top's cells about 6,310.
