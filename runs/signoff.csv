name,figure,value
rdc,bench_adapt_latency_cycles,18
rdc,bench_throughput_mbps,284.09
rdc,cell_area_um2,782954
rdc,core_area_um2,2.60804e+06
rdc,die_area_um2,2.66419e+06
rdc,excepted_endpoints,5894
rdc,exceptions,12
rdc,hold_slack_ns,0.021667
rdc,max_delays_ns,7.04
rdc,period_ns,7.04
rdc,power_mw,65.6366
rdc,setup_slack_ns,0.140375
rdc,synth_cells,41670
rdc,timed_endpoints,28321
rdc,wire_length_um,2.82259e+06
rdc_eco,bench_adapt_latency_cycles,18
rdc_eco,bench_throughput_mbps,284.09
rdc_eco,cell_area_um2,785784
rdc_eco,cells_moved_pct,0.0342674
rdc_eco,core_area_um2,2.60804e+06
rdc_eco,die_area_um2,2.66419e+06
rdc_eco,excepted_endpoints,5934
rdc_eco,exceptions,12
rdc_eco,hold_slack_ns,0.026132
rdc_eco,max_delays_ns,7.04
rdc_eco,period_ns,7.04
rdc_eco,power_mw,65.7169
rdc_eco,setup_slack_ns,0.111533
rdc_eco,synth_cells,41549
rdc_eco,timed_endpoints,28393
rdc_eco,wire_length_um,2.83869e+06
