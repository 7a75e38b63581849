name,figure,value
lzc_lane,bench_compress_page_cycles,2164
lzc_lane,bench_expand_3byte_cycles,701
lzc_lane,bench_expand_page_cycles,564
lzc_lane,cell_area_um2,10035.7
lzc_lane,core_area_um2,24431.3
lzc_lane,die_area_um2,24790.6
lzc_lane,excepted_endpoints,0
lzc_lane,exceptions,4
lzc_lane,hold_slack_ns,0.001159
lzc_lane,period_ns,0.909
lzc_lane,power_mw,69.6092
lzc_lane,setup_slack_ns,2.6e-05
lzc_lane,synth_cells,77625
lzc_lane,timed_endpoints,38422
lzc_lane,wire_length_um,534120
lzc_top,bench_compress_page_cycles,2164
lzc_top,bench_expand_3byte_cycles,701
lzc_top,bench_expand_page_cycles,564
lzc_top,cell_area_um2,8587.71
lzc_top,core_area_um2,217064
lzc_top,die_area_um2,219085
lzc_top,excepted_endpoints,0
lzc_top,exceptions,4
lzc_top,hold_slack_ns,0.002141
lzc_top,period_ns,0.909
lzc_top,power_mw,334.141
lzc_top,setup_slack_ns,0.034702
lzc_top,synth_cells,39415
lzc_top,timed_endpoints,53294
lzc_top,wire_length_um,635468
