# Implementation keys of lzc_lane

[files]
synth = "$products/1_synth.v"
odb = "$products/6_final.odb"
gds = "$products/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_lane.sdc"]

# The kit's model of the register file has other ports than its LEF, so the project's own stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The response status is three bits wide to carry the block's status codes, and a lane
# answers only OK, RAW or DECODE_ERROR (codes 0 to 2).
[[allow]]
what = "constant_output"
names = ["rsp_status[2]"]
reason = "a lane returns status codes 0 to 2 only; codes 3 and 4 come from the top"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and stitches the chains after global placement, where the RTL ties scan_out low"

# Port budgets derived from the top (flow/lzc_lane/budgets.txt)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Synthesis's memory pass takes this register in as the output register of the
# tag_valid array's read port. Mapped back, it is a flop of tag_valid[3] and a flop of the
# reset condition that masks it, equal in function and without the RTL's name
# (runs/lane_rebuild.rst).
[[retimed]]
registers = ["u_compress_engine.u_match_extender.result_valid"]
reason = "synthesis rebuilds it as a data flop and a registered reset mask, both unnamed"
