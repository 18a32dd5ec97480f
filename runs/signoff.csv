name,figure,value
camden,bench_bursts_dropped,0
camden,bench_bursts_overrun,12
camden,bench_cycles,48579
camden,bench_queue_max,15
camden,bench_symbols_lost,121
camden,bench_train_cycles,1379
camden,cell_area_um2,1.48261e+06
camden,core_area_um2,4.2471e+06
camden,die_area_um2,7.8512e+06
camden,excepted_endpoints,68322
camden,exceptions,15
camden,hold_slack_ns,-0.558291
camden,max_delays_ns,58.267
camden,period_ns,8.267
camden,power_mw,69.7395
camden,setup_slack_ns,-2.31065
camden,synth_cells,66393
camden,timed_endpoints,85924
camden,wire_length_um,5.66716e+06
