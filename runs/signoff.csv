name,figure,value
buhl_la,bench_full_from_ns,7661.7
buhl_la,bench_full_to_ns,17023.8
buhl_la,bench_idle_from_ns,19468.2
buhl_la,bench_idle_to_ns,22135.2
buhl_la,bench_user_cycles,2130
buhl_la,cell_area_um2,8311.94
buhl_la,core_area_um2,22201.5
buhl_la,die_area_um2,23516.1
buhl_la,excepted_endpoints,4800
buhl_la,exceptions,12
buhl_la,hold_slack_ns,0.009545
buhl_la,max_delays_ns,0.889
buhl_la,period_ns,0.889
buhl_la,power_mw,45.4026
buhl_la,setup_slack_ns,0.028862
buhl_la,synth_cells,44914
buhl_la,timed_endpoints,45438
buhl_la,wire_length_um,258090
buhl_la_eco,bench_full_from_ns,7661.7
buhl_la_eco,bench_full_to_ns,17023.8
buhl_la_eco,bench_idle_from_ns,19468.2
buhl_la_eco,bench_idle_to_ns,22135.2
buhl_la_eco,bench_user_cycles,2130
buhl_la_eco,cell_area_um2,8311.94
buhl_la_eco,core_area_um2,22201.5
buhl_la_eco,die_area_um2,23516.1
buhl_la_eco,excepted_endpoints,4800
buhl_la_eco,exceptions,12
buhl_la_eco,hold_slack_ns,0.009545
buhl_la_eco,max_delays_ns,0.889
buhl_la_eco,period_ns,0.889
buhl_la_eco,power_mw,45.4027
buhl_la_eco,setup_slack_ns,0.028862
buhl_la_eco,synth_cells,45139
buhl_la_eco,timed_endpoints,45438
buhl_la_eco,wire_length_um,258374
