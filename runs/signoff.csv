name,figure,value
camden,bench_bursts_dropped,0
camden,bench_bursts_overrun,12
camden,bench_cycles,48579
camden,bench_queue_max,15
camden,bench_symbols_lost,121
camden,bench_train_cycles,1379
camden,bench_virus_dly0_per_cycle,0.2077
camden,bench_virus_dly1_per_cycle,0.2081
camden,bench_virus_end_ns,312200
camden,bench_virus_hist0_per_cycle,0.6274
camden,bench_virus_hist1_per_cycle,0.9412
camden,bench_virus_snap0_per_cycle,0.1698
camden,bench_virus_snap1_per_cycle,0.1709
camden,bench_virus_snap2_per_cycle,0.171
camden,bench_virus_snap3_per_cycle,0.171
camden,bench_virus_start_ns,209772
camden,cell_area_um2,1.35128e+06
camden,core_area_um2,4.2471e+06
camden,die_area_um2,7.8512e+06
camden,excepted_endpoints,68298
camden,exceptions,15
camden,hold_slack_ns,0.035543
camden,max_delays_ns,58.267
camden,period_ns,8.267
camden,power_mw,80.1332
camden,setup_slack_ns,0.160147
camden,synth_cells,66421
camden,timed_endpoints,86102
camden,wire_length_um,4.78816e+06
