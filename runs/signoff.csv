name,figure,value
lysithea_rww,bench_cycles,26918
lysithea_rww,bench_latency_max_cycles,10
lysithea_rww,bench_verify_gbps,1.8419
lysithea_rww,bench_verify_stall_cycles,0
lysithea_rww,cell_area_um2,370384
lysithea_rww,core_area_um2,9.36992e+06
lysithea_rww,die_area_um2,9.39316e+06
lysithea_rww,excepted_endpoints,410
lysithea_rww,exceptions,10
lysithea_rww,hold_slack_ns,0.065477
lysithea_rww,max_delays_ns,31.7
lysithea_rww,period_ns,8.68
lysithea_rww,power_mw,205.122
lysithea_rww,setup_slack_ns,0.133173
lysithea_rww,synth_cells,13146
lysithea_rww,timed_endpoints,24436
lysithea_rww,wire_length_um,1.74812e+06
rww_quad,bench_cycles,26918
rww_quad,bench_latency_max_cycles,10
rww_quad,bench_verify_gbps,1.8419
rww_quad,bench_verify_stall_cycles,0
rww_quad,cell_area_um2,817962
rww_quad,core_area_um2,1.93285e+06
rww_quad,die_area_um2,1.93946e+06
rww_quad,excepted_endpoints,0
rww_quad,exceptions,3
rww_quad,hold_slack_ns,0.044993
rww_quad,period_ns,8.68
rww_quad,power_mw,49.4806
rww_quad,setup_slack_ns,0.210876
rww_quad,synth_cells,40603
rww_quad,timed_endpoints,34919
rww_quad,wire_length_um,2.85274e+06
