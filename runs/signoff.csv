name,figure,value
buhl_la,bench_full_from_ns,7093.9
buhl_la,bench_full_to_ns,15518.7
buhl_la,bench_idle_from_ns,17718.4
buhl_la,bench_idle_to_ns,20118.4
buhl_la,bench_user_cycles,2130
buhl_la,cell_area_um2,8318.31
buhl_la,core_area_um2,22201.5
buhl_la,die_area_um2,23516.1
buhl_la,excepted_endpoints,4800
buhl_la,exceptions,12
buhl_la,hold_slack_ns,0.008942
buhl_la,max_delays_ns,0.8
buhl_la,period_ns,0.8
buhl_la,power_mw,49.0749
buhl_la,setup_slack_ns,0.027629
buhl_la,synth_cells,44933
buhl_la,timed_endpoints,45484
buhl_la,wire_length_um,261046
buhl_la_eco,bench_full_from_ns,7093.9
buhl_la_eco,bench_full_to_ns,15518.7
buhl_la_eco,bench_idle_from_ns,17718.4
buhl_la_eco,bench_idle_to_ns,20118.4
buhl_la_eco,bench_user_cycles,2130
buhl_la_eco,cell_area_um2,8318.31
buhl_la_eco,core_area_um2,22201.5
buhl_la_eco,die_area_um2,23516.1
buhl_la_eco,excepted_endpoints,4792
buhl_la_eco,exceptions,12
buhl_la_eco,hold_slack_ns,0.008942
buhl_la_eco,max_delays_ns,0.8
buhl_la_eco,period_ns,0.8
buhl_la_eco,power_mw,49.0764
buhl_la_eco,setup_slack_ns,0.027224
buhl_la_eco,synth_cells,44945
buhl_la_eco,timed_endpoints,45490
buhl_la_eco,wire_length_um,261299
