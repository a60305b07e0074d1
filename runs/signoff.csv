name,figure,value
vpu,bench_add8_cycles,524
vpu,bench_cmul_cycles,268
vpu,bench_lookup_cycles,524
vpu,bench_max_cycles,524
vpu,bench_peak_end_ns,3993.69
vpu,bench_peak_start_ns,1179.43
vpu,bench_sum_cycles,268
vpu,cell_area_um2,5127.23
vpu,core_area_um2,103558
vpu,die_area_um2,106663
vpu,excepted_endpoints,1304
vpu,exceptions,9
vpu,hold_slack_ns,0.000311
vpu,max_delays_ns,10.909
vpu,period_ns,0.909
vpu,power_mw,122.021
vpu,setup_slack_ns,0.003982
vpu,synth_cells,27571
vpu,timed_endpoints,24316
vpu,wire_length_um,766099
vpu_slice,bench_add8_cycles,524
vpu_slice,bench_cmul_cycles,268
vpu_slice,bench_lookup_cycles,524
vpu_slice,bench_max_cycles,524
vpu_slice,bench_peak_end_ns,3993.69
vpu_slice,bench_peak_start_ns,1179.43
vpu_slice,bench_sum_cycles,268
vpu_slice,cell_area_um2,2731.58
vpu_slice,core_area_um2,10195.7
vpu_slice,die_area_um2,10664.3
vpu_slice,excepted_endpoints,0
vpu_slice,exceptions,2
vpu_slice,hold_slack_ns,0.000889
vpu_slice,period_ns,0.909
vpu_slice,power_mw,21.2923
vpu_slice,setup_slack_ns,0.021775
vpu_slice,synth_cells,20142
vpu_slice,timed_endpoints,8094
vpu_slice,wire_length_um,132663
