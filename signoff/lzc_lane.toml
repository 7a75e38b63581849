include = ["signoff/lzc_lane.limits.toml", "signoff/lzc_lane.impl.toml", "signoff/lzc_lane.$variant.toml"]

# base, or eco for the late change (-D variant=eco)
[vars]
variant = "base"

# The lane is tested inside lzc_top, whose staging RAMs need their model in this bench's build.
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]
