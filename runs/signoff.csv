name,figure,value
rxm,bench_beat_rate_per_kcycle,1000
rxm,bench_first_write_latency_cycles,9
rxm,bench_header_rate_per_kcycle,500
rxm,cell_area_um2,19129.8
rxm,core_area_um2,59129.9
rxm,die_area_um2,61307.9
rxm,excepted_endpoints,316
rxm,exceptions,20
rxm,hold_slack_ns,-0.009171
rxm,max_delays_ns,15.0666
rxm,period_ns,1.0666
rxm,power_mw,105.574
rxm,setup_slack_ns,-0.015687
rxm,synth_cells,115504
rxm,timed_endpoints,96280
rxm,wire_length_um,1.01303e+06
