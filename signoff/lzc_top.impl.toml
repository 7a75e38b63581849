# Implementation keys of lzc_top

# clk_cfg is divided by two from clk_core outside the block, with rising edges aligned.
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/lzc_top/1_synth.v"
odb = "build/flow/lzc_top/6_final.odb"
gds = "build/flow/lzc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_top.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# the routed lane
[[macro]]
name = "lzc_lane"
lef = "build/flow/lzc_lane/views/lzc_lane.lef"
gds = "build/flow/lzc_lane/6_final.gds"
lib = { slow = "build/flow/lzc_lane/views/lzc_lane_slow.lib", typical = "build/flow/lzc_lane/views/lzc_lane_typical.lib", fast = "build/flow/lzc_lane/views/lzc_lane_fast.lib" }

# Ports that the AXI4 rules or the block's own formats fix
[[allow]]
what = "constant_output"
names = ["noc_araddr[0]", "noc_araddr[1]", "noc_araddr[2]", "noc_araddr[3]", "noc_araddr[4]",
  "noc_awaddr[0]", "noc_awaddr[1]", "noc_awaddr[2]", "noc_awaddr[3]", "noc_awaddr[4]",
  "noc_arid[2]", "noc_arid[3]", "noc_awid[2]", "noc_awid[3]", "cfg_bresp[0]", "cfg_rresp[0]"]
reason = "bursts start on 32-byte beats, IDs carry the lane number in two bits, and the register port answers OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["noc_bid", "noc_rid[2]", "noc_rid[3]", "noc_rlast", "noc_rresp[0]", "noc_bresp[0]",
  "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "write responses are counted, not matched by ID; read beats are counted per lane from the two-bit ID; SLVERR and DECERR both count as an error; register addresses are word-aligned"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow replaces every flop of the top by its scan twin and stitches the top's chains after global placement, where the RTL ties their scan_out bits low"

# Port budgets that the specification leaves to the project. rst_core_n comes from the
# chip's reset synchroniser beside the west edge and gets 200 ps, rst_cfg_n half of its
# cycle, and the clk_cfg scan chain half of its cycle. The other scan ports are held by the
# chip's test controller from registers beside the west edge, so they get 100 ps.
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_cfg_n"
modes = ["func"]
input_ns = [0.0, 0.91]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in[23]"
modes = ["func"]
input_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out[23]"
modes = ["func"]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
