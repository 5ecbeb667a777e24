name,figure,value
gadulka_sac,bench_events_per_cycle,4
gadulka_sac,bench_lock_update_cycles,141
gadulka_sac,bench_rmw_latency_cycles,4
gadulka_sac,bench_stream_words_per_host_cycle,1
gadulka_sac,cell_area_um2,376399
gadulka_sac,core_area_um2,807771
gadulka_sac,die_area_um2,5.70774e+06
gadulka_sac,excepted_endpoints,6730
gadulka_sac,exceptions,18
gadulka_sac,hold_slack_ns,0.068907
gadulka_sac,max_delays_ns,77
gadulka_sac,period_ns,8
gadulka_sac,power_mw,77.8785
gadulka_sac,setup_slack_ns,0.769673
gadulka_sac,synth_cells,13368
gadulka_sac,timed_endpoints,21039
gadulka_sac,wire_length_um,1.92245e+06
gsac_anode,bench_events_per_cycle,4
gsac_anode,bench_lock_update_cycles,141
gsac_anode,bench_rmw_latency_cycles,4
gsac_anode,bench_stream_words_per_host_cycle,1
gsac_anode,cell_area_um2,329025
gsac_anode,core_area_um2,1.12452e+06
gsac_anode,die_area_um2,1.17035e+06
gsac_anode,excepted_endpoints,5694
gsac_anode,exceptions,6
gsac_anode,hold_slack_ns,0.102347
gsac_anode,max_delays_ns,24
gsac_anode,period_ns,8
gsac_anode,power_mw,17.4874
gsac_anode,setup_slack_ns,0.536581
gsac_anode,synth_cells,12131
gsac_anode,timed_endpoints,17885
gsac_anode,wire_length_um,894358
