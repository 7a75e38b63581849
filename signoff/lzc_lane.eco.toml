# ECO revision of lzc_lane: the patched copy of make eco-rtl and the bench with +revision=eco
design = "designs/lzc_lane_eco.json"
