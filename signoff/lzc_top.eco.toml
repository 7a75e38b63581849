# ECO revision of lzc_top: the patched copy of make eco-rtl and the bench with +revision=eco
design = "designs/lzc_top_eco.json"
