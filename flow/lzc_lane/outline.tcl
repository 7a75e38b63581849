# lzc_lane outline, fixed for the netlist with both page-time fixes: 1:2 at or under 50%,
# and at most 25,400 um2 of die (scripts/outline.py --fixed reports the use)
set die_area {0 0 112.644 225.180}
set core_area {0.540 0.540 112.104 224.640}
