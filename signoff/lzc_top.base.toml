# Base revision of lzc_top
design = "designs/lzc_top.json"
