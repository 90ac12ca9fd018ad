name,figure,value
cric,bench_power_from_ns,1.20077e+06
cric,bench_power_to_ns,1.23777e+06
cric,bench_sample_cycles,57
cric,cell_area_um2,1.75991e+06
cric,core_area_um2,5.70713e+06
cric,die_area_um2,9.70148e+06
cric,excepted_endpoints,37574
cric,exceptions,28
cric,hold_slack_ns,0.023341
cric,max_delays_ns,58.333
cric,multicycles,5
cric,period_ns,8.333
cric,power_mw,67.6494
cric,setup_slack_ns,0.030211
cric,synth_cells,152095
cric,timed_endpoints,83689
cric,wire_length_um,7.92197e+06
