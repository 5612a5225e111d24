name,figure,value
truckee,bench_pass_latency_ps,14207
truckee,bench_read16_flits_per_kcycle,542
truckee,bench_rsp_flits_per_kcycle,833
truckee,bench_write64_flits_per_kcycle,529
truckee,cell_area_um2,16352.1
truckee,core_area_um2,43401.7
truckee,die_area_um2,45270.3
truckee,excepted_endpoints,4192
truckee,exceptions,27
truckee,hold_slack_ns,0.005701
truckee,max_delays_ns,0.4
truckee,period_ns,0.8888
truckee,power_mw,224.065
truckee,setup_slack_ns,0.021186
truckee,synth_cells,89192
truckee,timed_endpoints,136280
truckee,wire_length_um,1.00445e+06
