name,figure,value
camden,bench_bursts_dropped,0
camden,bench_bursts_overrun,13
camden,bench_cycles,49866
camden,bench_queue_max,15
camden,bench_symbols_lost,128
camden,bench_train_cycles,1459
camden,bench_virus_dly0_per_cycle,0.2069
camden,bench_virus_dly1_per_cycle,0.2056
camden,bench_virus_end_ns,318153
camden,bench_virus_hist0_per_cycle,0.6273
camden,bench_virus_hist1_per_cycle,0.941
camden,bench_virus_snap0_per_cycle,0.162
camden,bench_virus_snap1_per_cycle,0.1626
camden,bench_virus_snap2_per_cycle,0.1624
camden,bench_virus_snap3_per_cycle,0.1626
camden,bench_virus_start_ns,209772
camden,cell_area_um2,1.37659e+06
camden,core_area_um2,4.2471e+06
camden,die_area_um2,7.8512e+06
camden,excepted_endpoints,70564
camden,exceptions,15
camden,hold_slack_ns,0.04736
camden,max_delays_ns,58.267
camden,period_ns,8.267
camden,power_mw,80.8634
camden,setup_slack_ns,0.093991
camden,synth_cells,68112
camden,timed_endpoints,88858
camden,wire_length_um,4.85349e+06
