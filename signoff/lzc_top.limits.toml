# Burzil-LZC top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the specification's estimate of 16,000 cells
cells = 32000

[limits]
# 3% a rail, shared: 2.4% from the bumps to the lanes' pins, 0.6% inside a lane
ir_drop_pct = 2.4

[routing]
# signals up to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# IR analysis: 10 mW for each 256x256 staging macro at full activity (estimate)
macro_mw.fakeram7_256x256 = 10.0

# clocks: functional mode
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# NoC AXI4 manager: the mesh stop abuts the block
[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite subordinate on clk_cfg: the configuration fabric is far away
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.91]
output_ns = [0.0, 0.91]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# interrupt and status
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# per-lane page time in the top bench's sustained workload, longest page
[[goal]]
figure = "bench_expand_page_cycles"
max = 579

[[goal]]
figure = "bench_compress_page_cycles"
max = 2199

# outline: the row of four planned lanes, 54% (first full pass: 219,090 um2)
[[goal]]
figure = "die_area_um2"
max = 223500
