name,figure,value
cric,bench_power_from_ns,1.20077e+06
cric,bench_power_to_ns,1.23777e+06
cric,bench_sample_cycles,57
cric,cell_area_um2,1.73067e+06
cric,core_area_um2,4.74055e+06
cric,die_area_um2,8.42764e+06
cric,excepted_endpoints,36678
cric,exceptions,28
cric,hold_slack_ns,0.030283
cric,max_delays_ns,58.333
cric,multicycles,5
cric,period_ns,8.333
cric,power_mw,74.3576
cric,setup_slack_ns,-0.092922
cric,synth_cells,150977
cric,timed_endpoints,82506
cric,wire_length_um,7.28499e+06
