name,figure,value
xtc_estimator,bench_latency_cycles,8
xtc_estimator,bench_samples_per_cycle,64
xtc_estimator,cell_area_um2,3987.16
xtc_estimator,core_area_um2,10471.4
xtc_estimator,die_area_um2,10702.6
xtc_estimator,excepted_endpoints,0
xtc_estimator,exceptions,2
xtc_estimator,hold_slack_ns,0.016938
xtc_estimator,period_ns,0.941
xtc_estimator,power_mw,27.422
xtc_estimator,setup_slack_ns,0.036361
xtc_estimator,synth_cells,29383
xtc_estimator,timed_endpoints,10770
xtc_estimator,wire_length_um,127105
xtc_slice,bench_latency_cycles,5
xtc_slice,bench_samples_per_cycle,16
xtc_slice,cell_area_um2,2850.81
xtc_slice,core_area_um2,6040.32
xtc_slice,die_area_um2,6236.39
xtc_slice,excepted_endpoints,0
xtc_slice,exceptions,2
xtc_slice,hold_slack_ns,0.010067
xtc_slice,period_ns,0.941
xtc_slice,power_mw,18.9725
xtc_slice,setup_slack_ns,0.021242
xtc_slice,synth_cells,20436
xtc_slice,timed_endpoints,6962
xtc_slice,wire_length_um,85610.3
xtc_top,bench_latency_cycles,8
xtc_top,bench_samples_per_cycle,64
xtc_top,cell_area_um2,2364.98
xtc_top,core_area_um2,49985.1
xtc_top,die_area_um2,50495
xtc_top,excepted_endpoints,32
xtc_top,exceptions,3
xtc_top,hold_slack_ns,0.01168
xtc_top,period_ns,0.941
xtc_top,power_mw,121.382
xtc_top,setup_slack_ns,0.018925
xtc_top,synth_cells,9564
xtc_top,timed_endpoints,17124
xtc_top,wire_length_um,242250
xtc_top_eco1,bench_latency_cycles,8
xtc_top_eco1,bench_samples_per_cycle,64
xtc_top_eco1,cell_area_um2,2363.56
xtc_top_eco1,core_area_um2,49985.1
xtc_top_eco1,die_area_um2,50495
xtc_top_eco1,excepted_endpoints,32
xtc_top_eco1,exceptions,3
xtc_top_eco1,hold_slack_ns,0.00723
xtc_top_eco1,period_ns,0.941
xtc_top_eco1,power_mw,121.334
xtc_top_eco1,setup_slack_ns,0.012209
xtc_top_eco1,synth_cells,9613
xtc_top_eco1,timed_endpoints,17124
xtc_top_eco1,wire_length_um,242929
