include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.impl.toml"]
design = "designs/lzc_top.json"
