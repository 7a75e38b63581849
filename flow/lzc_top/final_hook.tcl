# Final hook of the top: clock branch trim (flow/scripts/clock_trim.tcl)
#
# The tree stage put the NoC read engine's gated branch early: its beat registers, which
# take noc_rdata and end scan chains at scan_out, reached their clock 47.2 ps before the
# mean of clk_core's registers at SS on the top of 5ddd8b2 (the limit for registers on
# port paths is 5% of the period, 45.45 ps), and two of them launched the two hold misses
# into the staging input register (-3.2 and -0.6 ps at FF). One threshold-voltage step on
# the branch's first two buffer levels (the root buffer below the clock gate and its two
# loads) moved the branch about 10 ps later at SS in a trial on that database, which
# left hold at +2.1 ps at FF (runs/top_trim.rst).
#
# Flat timing of both levels after that trim read hold at FF 4.8 ps short from the command
# registers of lane ports 2 and 3 into lanes 2 and 3, whose registers sit 25 to 32 ps
# after the top's mean there. The lanes' views hide it from the top's own timing. The
# same step on those two gated branches launches the commands later, and left -0.4 ps
# at lane 3's command_length[8]. So the command registers of those two ports go one
# threshold voltage slower as well, which adds a few ps of clock-to-output on paths with
# over 400 ps of setup slack.
set trim_clock clk_core
set trim_nets {u_noc_read.beat_clock g_path[2].u_lane_port.u_cmd.main_clock g_path[3].u_lane_port.u_cmd.main_clock}
set trim_levels 2
set trim_registers {g_path[2].u_lane_port.lane_cmd_* g_path[3].u_lane_port.lane_cmd_*}
source $::env(FLOW_DIR)/scripts/clock_trim.tcl
