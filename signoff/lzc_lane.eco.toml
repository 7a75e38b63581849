# ECO revision of lzc_lane: the patched copy of make eco-rtl and the bench with +revision=eco
design = "designs/lzc_lane_eco.json"

# The layout is a patch of the routed base lane (make eco-lane-layout), and files.synth is
# the whole lane synthesised from the patched RTL (make eco-lane-synth).
[vars]
products = "build/eco/flow/lzc_lane"

[frozen]
start = "build/flow/lzc_lane/5_3_eco.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_compress_engine.u_hash_unit.run_flag0*", "u_compress_engine.u_hash_unit.run_flag1*"]
reason = "the two run flags are new flops on an existing clock leaf"

# The patch removes the gates of the old write cones, which the placement kind counts, so
# the plan's limit on moved cells stands as a goal.
[[goal]]
figure = "cells_moved"
max = 300
