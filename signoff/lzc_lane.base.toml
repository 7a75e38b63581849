# Base revision of lzc_lane
design = "designs/lzc_lane.json"

[vars]
products = "build/flow/lzc_lane"
