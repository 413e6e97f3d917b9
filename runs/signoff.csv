name,figure,value
rap_group,bench_cycles,43496
rap_group,bench_cycles_per_vector,32
rap_group,cell_area_um2,328991
rap_group,core_area_um2,977548
rap_group,die_area_um2,1.33874e+06
rap_group,energy_pj,136.838
rap_group,excepted_endpoints,0
rap_group,exceptions,4
rap_group,hold_slack_ns,0.071018
rap_group,period_ns,8
rap_group,power_mw,17.1047
rap_group,setup_slack_ns,0.228844
rap_group,synth_cells,17769
rap_group,timed_endpoints,14070
rap_group,wire_length_um,1.23199e+06
rap_top,bench_cycles,43496
rap_top,bench_cycles_per_vector,32
rap_top,cell_area_um2,205475
rap_top,core_area_um2,6.08791e+06
rap_top,die_area_um2,6.11368e+06
rap_top,energy_pj,625.24
rap_top,excepted_endpoints,320
rap_top,exceptions,10
rap_top,hold_slack_ns,0.062056
rap_top,max_delays_ns,5
rap_top,period_ns,8
rap_top,power_mw,78.1549
rap_top,setup_slack_ns,0.979383
rap_top,synth_cells,8353
rap_top,timed_endpoints,10240
rap_top,wire_length_um,954284
rap_top_eco,bench_cycles,44647
rap_top_eco,bench_cycles_per_vector,32
rap_top_eco,cell_area_um2,205156
rap_top_eco,core_area_um2,6.08791e+06
rap_top_eco,die_area_um2,6.11368e+06
rap_top_eco,energy_pj,622.748
rap_top_eco,excepted_endpoints,320
rap_top_eco,exceptions,10
rap_top_eco,hold_slack_ns,0.032549
rap_top_eco,max_delays_ns,5
rap_top_eco,period_ns,8
rap_top_eco,power_mw,77.8435
rap_top_eco,setup_slack_ns,0.50039
rap_top_eco,synth_cells,8462
rap_top_eco,timed_endpoints,10684
rap_top_eco,wire_length_um,972049
rap_top_single,bench_cycles,44647
rap_top_single,bench_cycles_per_vector,32
rap_top_single,cell_area_um2,205156
rap_top_single,core_area_um2,6.08791e+06
rap_top_single,die_area_um2,6.11368e+06
rap_top_single,energy_pj,622.751
rap_top_single,excepted_endpoints,320
rap_top_single,exceptions,10
rap_top_single,hold_slack_ns,0.032553
rap_top_single,max_delays_ns,5
rap_top_single,period_ns,8
rap_top_single,power_mw,77.8439
rap_top_single,setup_slack_ns,0.500759
rap_top_single,synth_cells,8335
rap_top_single,timed_endpoints,10688
rap_top_single,wire_length_um,973088
