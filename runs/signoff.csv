name,figure,value
lzc_lane,bench_compress_page_cycles,2164
lzc_lane,bench_expand_3byte_cycles,701
lzc_lane,bench_expand_page_cycles,564
lzc_lane,cell_area_um2,9962.08
lzc_lane,core_area_um2,24205.1
lzc_lane,die_area_um2,24562.7
lzc_lane,excepted_endpoints,0
lzc_lane,exceptions,4
lzc_lane,hold_slack_ns,0.004512
lzc_lane,period_ns,0.909
lzc_lane,power_mw,69.161
lzc_lane,setup_slack_ns,-0.018593
lzc_lane,synth_cells,76892
lzc_lane,timed_endpoints,37750
lzc_lane,wire_length_um,519031
