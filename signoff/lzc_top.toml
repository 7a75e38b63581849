include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.impl.toml", "signoff/lzc_top.$variant.toml"]

# base, or eco for the late change (-D variant=eco)
[vars]
variant = "base"
