Lane floorplan on the first full netlist
========================================

The first floorplan of the full lane (``DECODE_OPS = 4``) shows that the netlist does not
fit the planned outline. The outline is 78 x 156 um, sized for about 3,250 um2 of cells
and 2,809 um2 of macros at 50% utilisation. Synthesis gives 14,162 um2 of cells, and the
floorplan stage reports::

    [INFO IFP-0102] Core area:                        11896.580 um^2
    [INFO IFP-0103] Total instances area:             16970.631 um^2
    [INFO IFP-0104] Effective utilization:                1.427
    [INFO RSZ-0026] Removed 13618 buffers.
    scan: 10928 flops replaced by SDFH

The floorplan check then reads::

    PASS outline: 78.00 x 156.00 um, target 78 x 156
    FAIL utilisation: 141.3% of the core, target 45 to 55%
    FAIL scan_chains: chain lengths 0:0 1:0 2:0 3:0 , 10928 flops on no chain or on several

The chains are stitched after global placement, so the second failure is expected at
this stage. Every other item (macro columns, hash banks, pin channels, pin order, layers
and supply pins) passed.

============================== ============ ================
figure                         plan         first netlist
============================== ============ ================
cells                          26,000       125,905
cell area (um2)                3,250        14,162
flops                          not given    10,928
utilisation of the 78 x 156 core 50%        141%
============================== ============ ================

Cause and fix
-------------

The lane logic is about 4.4 times its area budget, and no setting of the flow can place
it in the planned outline. The fix belongs to the RTL or to the plan: either the units
are brought back towards the plan's size (the flop counts by unit are in
``decode_ops.rst``), or the plan grows the lane. At 50% the present netlist needs about
34,000 um2 (for example 130 x 260 um), which would also push the row of four lanes to
about 550 um, past the top's 354 um outline.

We did not place the lane in the planned outline, and no timing figure exists for it.
