name,figure,value
ppg_tile,bench_bcast_latency_cycles,8
ppg_tile,bench_symbols_per_credit,20
ppg_tile,bench_virus_end_ns,1820
ppg_tile,bench_virus_start_ns,34
ppg_tile,bench_workload_end_ns,2698
ppg_tile,bench_workload_start_ns,34
ppg_tile,cell_area_um2,5046.9
ppg_tile,core_area_um2,10416.2
ppg_tile,die_area_um2,10861.8
ppg_tile,excepted_endpoints,0
ppg_tile,exceptions,2
ppg_tile,hold_slack_ns,0.006976
ppg_tile,lane_line_rate_gbps,212.497
ppg_tile,period_ns,0.8889
ppg_tile,power_mw,33.7147
ppg_tile,setup_slack_ns,0.012124
ppg_tile,synth_cells,27312
ppg_tile,timed_endpoints,14998
ppg_tile,wire_length_um,264119
ppg_top,bench_bcast_latency_cycles,8
ppg_top,bench_bcast_latency_spread_cycles,0
ppg_top,bench_symbols_per_credit,20
ppg_top,bench_virus_end_ns,2904
ppg_top,bench_virus_start_ns,1212
ppg_top,cell_area_um2,3451.41
ppg_top,core_area_um2,127035
ppg_top,die_area_um2,127564
ppg_top,excepted_endpoints,604
ppg_top,exceptions,13
ppg_top,hold_slack_ns,0.009986
ppg_top,lane_line_rate_gbps,212.497
ppg_top,max_delays_ns,0.8889
ppg_top,period_ns,0.8889
ppg_top,power_mw,323.953
ppg_top,setup_slack_ns,0.006093
ppg_top,synth_cells,13480
ppg_top,timed_endpoints,19246
ppg_top,wire_length_um,435932
