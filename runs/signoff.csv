name,figure,value
rdc,bench_adapt_latency_cycles,18
rdc,bench_throughput_mbps,284.09
rdc,cell_area_um2,789124
rdc,core_area_um2,2.60804e+06
rdc,die_area_um2,2.66419e+06
rdc,excepted_endpoints,5852
rdc,exceptions,12
rdc,hold_slack_ns,0.034445
rdc,max_delays_ns,7.04
rdc,period_ns,7.04
rdc,power_mw,74.3526
rdc,setup_slack_ns,-0.243919
rdc,synth_cells,41953
rdc,timed_endpoints,28170
rdc,wire_length_um,2.51899e+06
