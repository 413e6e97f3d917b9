name,figure,value
rap_group,bench_cycles,44647
rap_group,bench_cycles_per_vector,32
rap_group,cell_area_um2,332589
rap_group,core_area_um2,989117
rap_group,die_area_um2,1.35038e+06
rap_group,excepted_endpoints,0
rap_group,exceptions,4
rap_group,hold_slack_ns,0.026301
rap_group,period_ns,8.51
rap_group,power_mw,18.2177
rap_group,setup_slack_ns,0.322924
rap_group,synth_cells,18701
rap_group,timed_endpoints,14160
rap_group,wire_length_um,1.22251e+06
rap_top,bench_cycles,44647
rap_top,bench_cycles_per_vector,32
rap_top,cell_area_um2,181727
rap_top,core_area_um2,6.13575e+06
rap_top,die_area_um2,6.16154e+06
rap_top,excepted_endpoints,320
rap_top,exceptions,10
rap_top,hold_slack_ns,0.091338
rap_top,max_delays_ns,5
rap_top,period_ns,8.51
rap_top,power_mw,81.7345
rap_top,setup_slack_ns,1.33502
rap_top,synth_cells,8137
rap_top,timed_endpoints,10460
rap_top,wire_length_um,922153
