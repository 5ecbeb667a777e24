name,figure,value
gsac_anode,bench_events_per_cycle,4
gsac_anode,bench_lock_update_cycles,141
gsac_anode,bench_rmw_latency_cycles,4
gsac_anode,cell_area_um2,306416
gsac_anode,core_area_um2,1.12452e+06
gsac_anode,die_area_um2,1.17035e+06
gsac_anode,excepted_endpoints,5686
gsac_anode,exceptions,6
gsac_anode,hold_slack_ns,0.133469
gsac_anode,max_delays_ns,4
gsac_anode,period_ns,8.695
gsac_anode,power_mw,16.1912
gsac_anode,setup_slack_ns,0.606281
gsac_anode,synth_cells,12118
gsac_anode,timed_endpoints,17833
gsac_anode,wire_length_um,857518
