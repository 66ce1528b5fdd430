name,figure,value
rww_quad,bench_cycles,26918
rww_quad,bench_latency_max_cycles,10
rww_quad,bench_verify_gbps,1.8436
rww_quad,cell_area_um2,809691
rww_quad,core_area_um2,1.93285e+06
rww_quad,die_area_um2,1.93946e+06
rww_quad,excepted_endpoints,0
rww_quad,exceptions,3
rww_quad,hold_slack_ns,-0.76232
rww_quad,period_ns,8.68
rww_quad,power_mw,49.2102
rww_quad,setup_slack_ns,0.158938
rww_quad,synth_cells,40603
rww_quad,timed_endpoints,34919
rww_quad,wire_length_um,2.79737e+06
