# Burzil-LZC lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the specification's estimate of 26,000 cells a lane
cells = 52000

[limits]
# 3% a rail, shared: 0.6% inside the lane, 2.4% at the top
ir_drop_pct = 0.6

[routing]
# lanes use M1 to M6 for signals and supplies
top_layer = "M6"
top_supply_layer = "M6"

[power]
# IR analysis: 3 mW for each 128x64 macro at full activity (estimate)
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
