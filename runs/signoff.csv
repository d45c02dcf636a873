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
