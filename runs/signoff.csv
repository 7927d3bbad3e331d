name,figure,value
rdc,bench_adapt_latency_cycles,18
rdc,bench_throughput_mbps,284.09
rdc,cell_area_um2,799508
rdc,core_area_um2,2.60804e+06
rdc,die_area_um2,2.66419e+06
rdc,excepted_endpoints,6126
rdc,exceptions,12
rdc,hold_slack_ns,0.03338
rdc,max_delays_ns,7.04
rdc,period_ns,7.04
rdc,power_mw,66.9053
rdc,setup_slack_ns,0.099507
rdc,synth_cells,41670
rdc,timed_endpoints,28767
rdc,wire_length_um,2.84889e+06
rdc_eco,bench_adapt_latency_cycles,18
rdc_eco,bench_throughput_mbps,284.09
rdc_eco,cell_area_um2,802172
rdc_eco,cells_moved_pct,0.0279241
rdc_eco,core_area_um2,2.60804e+06
rdc_eco,die_area_um2,2.66419e+06
rdc_eco,excepted_endpoints,6166
rdc_eco,exceptions,12
rdc_eco,hold_slack_ns,0.03338
rdc_eco,max_delays_ns,7.04
rdc_eco,period_ns,7.04
rdc_eco,power_mw,66.9872
rdc_eco,setup_slack_ns,0.02766
rdc_eco,synth_cells,41549
rdc_eco,timed_endpoints,28839
rdc_eco,wire_length_um,2.86666e+06
rdc_eco_metal,bench_adapt_latency_cycles,18
rdc_eco_metal,bench_throughput_mbps,284.09
rdc_eco_metal,cell_area_um2,799508
rdc_eco_metal,cells_moved_pct,0
rdc_eco_metal,core_area_um2,2.60804e+06
rdc_eco_metal,die_area_um2,2.66419e+06
rdc_eco_metal,excepted_endpoints,6142
rdc_eco_metal,exceptions,12
rdc_eco_metal,hold_slack_ns,0.03338
rdc_eco_metal,max_delays_ns,7.04
rdc_eco_metal,period_ns,7.04
rdc_eco_metal,power_mw,66.9164
rdc_eco_metal,setup_slack_ns,-0.585792
rdc_eco_metal,synth_cells,41549
rdc_eco_metal,timed_endpoints,28791
rdc_eco_metal,wire_length_um,2.8741e+06
