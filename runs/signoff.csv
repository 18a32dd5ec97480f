name,figure,value
camden,bench_bursts_dropped,0
camden,bench_bursts_overrun,12
camden,bench_cycles,47847
camden,bench_queue_max,15
camden,bench_symbols_lost,117
camden,bench_train_cycles,1451
camden,bench_virus_dly0_per_cycle,0.2086
camden,bench_virus_dly1_per_cycle,0.2092
camden,bench_virus_end_ns,308902
camden,bench_virus_hist0_per_cycle,0.6275
camden,bench_virus_hist1_per_cycle,0.9412
camden,bench_virus_snap0_per_cycle,0.1748
camden,bench_virus_snap1_per_cycle,0.1759
camden,bench_virus_snap2_per_cycle,0.176
camden,bench_virus_snap3_per_cycle,0.1761
camden,bench_virus_start_ns,209772
camden,cell_area_um2,1.44804e+06
camden,core_area_um2,4.2471e+06
camden,die_area_um2,7.8512e+06
camden,excepted_endpoints,73398
camden,exceptions,15
camden,hold_slack_ns,0.040375
camden,max_delays_ns,58.267
camden,period_ns,8.267
camden,power_mw,84.9902
camden,setup_slack_ns,0.388781
camden,synth_cells,71837
camden,timed_endpoints,92630
camden,wire_length_um,5.35877e+06
