name,figure,value
lzc_lane,bench_backpressure_compress_page_cycles,2084
lzc_lane,bench_backpressure_expand_page_cycles,530
lzc_lane,bench_compress_page_cycles,2099
lzc_lane,bench_crafted_compress_page_cycles,2099
lzc_lane,bench_crafted_expand_page_cycles,531
lzc_lane,bench_expand_3byte_cycles,700
lzc_lane,bench_expand_page_cycles,543
lzc_lane,bench_shared_macro_expand_cycles,543
lzc_lane,cell_area_um2,10686.9
lzc_lane,core_area_um2,25001.5
lzc_lane,die_area_um2,25365.2
lzc_lane,excepted_endpoints,0
lzc_lane,exceptions,4
lzc_lane,hold_slack_ns,0.004984
lzc_lane,period_ns,0.909
lzc_lane,power_mw,68.7671
lzc_lane,setup_slack_ns,0.001353
lzc_lane,synth_cells,81725
lzc_lane,timed_endpoints,37756
lzc_lane,wire_length_um,548500
lzc_top,bench_backpressure_compress_page_cycles,2084
lzc_top,bench_backpressure_expand_page_cycles,530
lzc_top,bench_compress_page_cycles,2099
lzc_top,bench_crafted_compress_page_cycles,2099
lzc_top,bench_crafted_expand_page_cycles,531
lzc_top,bench_expand_3byte_cycles,700
lzc_top,bench_expand_page_cycles,543
lzc_top,bench_shared_macro_expand_cycles,543
lzc_top,cell_area_um2,8269.35
lzc_top,core_area_um2,221387
lzc_top,die_area_um2,223428
lzc_top,excepted_endpoints,0
lzc_top,exceptions,4
lzc_top,hold_slack_ns,0.002008
lzc_top,period_ns,0.909
lzc_top,power_mw,337.743
lzc_top,setup_slack_ns,0.005511
lzc_top,synth_cells,39415
lzc_top,timed_endpoints,53294
lzc_top,wire_length_um,596494
