name,figure,value
rxm,bench_beat_rate_per_kcycle,1000
rxm,bench_first_write_latency_cycles,9
rxm,bench_header_rate_per_kcycle,500
rxm,cell_area_um2,21458.4
rxm,core_area_um2,59129.9
rxm,die_area_um2,61307.9
rxm,excepted_endpoints,316
rxm,exceptions,20
rxm,hold_slack_ns,0.004236
rxm,max_delays_ns,15.0666
rxm,period_ns,1.0666
rxm,power_mw,116.226
rxm,setup_slack_ns,0.002744
rxm,synth_cells,117575
rxm,timed_endpoints,101050
rxm,wire_length_um,1.10967e+06
rxm_b0,bench_beat_rate_per_kcycle,1000
rxm_b0,bench_first_write_latency_cycles,9
rxm_b0,bench_header_rate_per_kcycle,500
rxm_b0,cell_area_um2,21816.6
rxm_b0,core_area_um2,59129.9
rxm_b0,die_area_um2,61307.9
rxm_b0,excepted_endpoints,316
rxm_b0,exceptions,20
rxm_b0,hold_slack_ns,0.003171
rxm_b0,max_delays_ns,15.0666
rxm_b0,period_ns,1.0666
rxm_b0,power_mw,116.652
rxm_b0,setup_slack_ns,0.004433
rxm_b0,synth_cells,116324
rxm_b0,timed_endpoints,100330
rxm_b0,wire_length_um,1.1332e+06
