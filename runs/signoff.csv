name,figure,value
rglru_part,bench_cycles_per_token,256
rglru_part,bench_decode_cycles_per_token,256
rglru_part,bench_window_cycles_per_token,8
rglru_part,cell_area_um2,4629.22
rglru_part,core_area_um2,13921
rglru_part,die_area_um2,14466.9
rglru_part,excepted_endpoints,0
rglru_part,exceptions,8
rglru_part,hold_slack_ns,0.005953
rglru_part,period_ns,1.25
rglru_part,power_mw,27.2227
rglru_part,setup_slack_ns,0.047088
rglru_part,synth_cells,28534
rglru_part,timed_endpoints,37360
rglru_part,wire_length_um,132038
rglru_part_900,bench_cycles_per_token,256
rglru_part_900,bench_decode_cycles_per_token,256
rglru_part_900,bench_window_cycles_per_token,8
rglru_part_900,cell_area_um2,4722.4
rglru_part_900,core_area_um2,13921
rglru_part_900,die_area_um2,14466.9
rglru_part_900,excepted_endpoints,0
rglru_part_900,exceptions,8
rglru_part_900,hold_slack_ns,0.005465
rglru_part_900,period_ns,1.111
rglru_part_900,power_mw,30.3658
rglru_part_900,setup_slack_ns,0.040494
rglru_part_900,synth_cells,29496
rglru_part_900,timed_endpoints,37360
rglru_part_900,wire_length_um,129187
rglru_top,bench_cycles_per_token,256
rglru_top,bench_decode_cycles_per_token,256
rglru_top,bench_window_cycles_per_token,8
rglru_top,cell_area_um2,3630.08
rglru_top,core_area_um2,46140.5
rglru_top,die_area_um2,111538
rglru_top,excepted_endpoints,588
rglru_top,exceptions,20
rglru_top,hold_slack_ns,0.006926
rglru_top,max_delays_ns,11.25
rglru_top,period_ns,1.25
rglru_top,power_mw,188.133
rglru_top,setup_slack_ns,0.050334
rglru_top,synth_cells,15198
rglru_top,timed_endpoints,60254
rglru_top,wire_length_um,524978
rglru_top_900,bench_cycles_per_token,256
rglru_top_900,bench_decode_cycles_per_token,256
rglru_top_900,bench_window_cycles_per_token,8
rglru_top_900,cell_area_um2,3671.23
rglru_top_900,core_area_um2,46140.5
rglru_top_900,die_area_um2,111538
rglru_top_900,excepted_endpoints,588
rglru_top_900,exceptions,20
rglru_top_900,hold_slack_ns,0.007409
rglru_top_900,max_delays_ns,11.111
rglru_top_900,period_ns,1.111
rglru_top_900,power_mw,210.131
rglru_top_900,setup_slack_ns,0.090421
rglru_top_900,synth_cells,15167
rglru_top_900,timed_endpoints,60254
rglru_top_900,wire_length_um,524500
rglru_top_eco,bench_cycles_per_token,256
rglru_top_eco,bench_decode_cycles_per_token,256
rglru_top_eco,bench_window_cycles_per_token,8
rglru_top_eco,cell_area_um2,3609.07
rglru_top_eco,core_area_um2,46140.5
rglru_top_eco,die_area_um2,111538
rglru_top_eco,excepted_endpoints,600
rglru_top_eco,exceptions,22
rglru_top_eco,hold_slack_ns,0.007436
rglru_top_eco,max_delays_ns,13.75
rglru_top_eco,period_ns,1.25
rglru_top_eco,power_mw,187.993
rglru_top_eco,setup_slack_ns,0.134984
rglru_top_eco,synth_cells,15287
rglru_top_eco,timed_endpoints,60276
rglru_top_eco,wire_length_um,523236
