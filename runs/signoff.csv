name,figure,value
rap_group,bench_cycles,44647
rap_group,bench_cycles_per_vector,32
rap_group,cell_area_um2,323449
rap_group,core_area_um2,965979
rap_group,die_area_um2,1.3271e+06
rap_group,excepted_endpoints,0
rap_group,exceptions,4
rap_group,hold_slack_ns,0.050447
rap_group,period_ns,8.51
rap_group,power_mw,15.9334
rap_group,setup_slack_ns,0.409477
rap_group,synth_cells,17680
rap_group,timed_endpoints,14186
rap_group,wire_length_um,1.19897e+06
rap_top,bench_cycles,44647
rap_top,bench_cycles_per_vector,32
rap_top,cell_area_um2,192751
rap_top,core_area_um2,6.04007e+06
rap_top,die_area_um2,6.06583e+06
rap_top,excepted_endpoints,320
rap_top,exceptions,10
rap_top,hold_slack_ns,0.039135
rap_top,max_delays_ns,5
rap_top,period_ns,8.51
rap_top,power_mw,72.7343
rap_top,setup_slack_ns,1.70297
rap_top,synth_cells,8152
rap_top,timed_endpoints,10460
rap_top,wire_length_um,919943
rap_top_eco,bench_cycles,44647
rap_top_eco,bench_cycles_per_vector,32
rap_top_eco,cell_area_um2,196133
rap_top_eco,core_area_um2,6.04007e+06
rap_top_eco,die_area_um2,6.06583e+06
rap_top_eco,excepted_endpoints,320
rap_top_eco,exceptions,10
rap_top_eco,hold_slack_ns,0.041259
rap_top_eco,max_delays_ns,5
rap_top_eco,period_ns,8.51
rap_top_eco,power_mw,72.9069
rap_top_eco,setup_slack_ns,1.09109
rap_top_eco,synth_cells,8304
rap_top_eco,timed_endpoints,10652
rap_top_eco,wire_length_um,955966
