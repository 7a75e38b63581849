Lane with the issue rule alone, built in the fixed outline
==========================================================

The lane of ab691fd (main with the compress issue rule, before the expand-rate change) was
built from an empty build folder in the fixed outline (die 112.644 x 225.180 um) with
``make lane NUM_CORES=8``, beside other runs. It is not the design that will be signed off,
since the expand-rate change came after it, but it shows the new extender and outline
through routing.

The netlist filled 49.0% of the fixed core (``scripts/outline.py --fixed``, 78,521 cells
after synthesis). Placement met timing (+0.16 ps setup at SS). Global routing found no
overflow, -0.99 ps setup at SS and +10.0 ps hold at FF, with 94 slew misses repaired.
Detailed routing ended with 0 violations in its sixth pass (about 55 minutes at 8 threads,
27 GB). The ECO stage read the extracted parasitics (-3.17 ps setup, -0.84 ps hold),
repaired and routed again in detail (0 violations, 0 antenna violations). The final stage
then read -1.42 ps setup at SS and +4.55 ps hold at FF. Views were written. The GDS was not
made, because main moved to the expand-rate RTL while the run went on, and the run was
stopped when make started synthesis again.

=============================  ===========  ===========
stage                          setup (SS)   hold (FF)
=============================  ===========  ===========
detailed placement             +0.16 ps     not read
clock tree                     -0.42 ps     +9.96 ps
global route                   -0.99 ps     +10.01 ps
ECO input (extracted)          -3.17 ps     -0.84 ps
final (extracted)              -1.42 ps     +4.55 ps
=============================  ===========  ===========

Not checked: the failing setup paths of the final stage were not read, no sign-off run was
made, and the lane was not used at the top.
