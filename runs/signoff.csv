name,figure,value
rglru_part,bench_cycles_per_token,256
rglru_part,bench_decode_cycles_per_token,256
rglru_part,bench_window_cycles_per_token,8
rglru_part,cell_area_um2,4988.71
rglru_part,core_area_um2,14466.9
rglru_part,die_area_um2,15022.1
rglru_part,excepted_endpoints,0
rglru_part,exceptions,8
rglru_part,hold_slack_ns,0.005873
rglru_part,period_ns,1.25
rglru_part,power_mw,27.5005
rglru_part,setup_slack_ns,0.054947
rglru_part,synth_cells,32064
rglru_part,timed_endpoints,39696
rglru_part,wire_length_um,135329
rglru_top,bench_cycles_per_token,256
rglru_top,bench_decode_cycles_per_token,256
rglru_top,bench_window_cycles_per_token,8
rglru_top,cell_area_um2,3894.87
rglru_top,core_area_um2,46394.7
rglru_top,die_area_um2,113549
rglru_top,excepted_endpoints,564
rglru_top,exceptions,22
rglru_top,hold_slack_ns,0.008375
rglru_top,max_delays_ns,13.75
rglru_top,period_ns,1.25
rglru_top,power_mw,189.396
rglru_top,setup_slack_ns,0.106579
rglru_top,synth_cells,19401
rglru_top,timed_endpoints,60132
rglru_top,wire_length_um,537444
