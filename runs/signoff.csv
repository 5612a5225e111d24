name,figure,value
truckee,bench_pass_latency_ps,14207
truckee,bench_read16_flits_per_kcycle,544
truckee,bench_rsp_flits_per_kcycle,834
truckee,bench_write64_flits_per_kcycle,533
truckee,cell_area_um2,16034.4
truckee,cell_power_mw,50.9931
truckee,core_area_um2,43401.7
truckee,die_area_um2,45270.3
truckee,excepted_endpoints,4202
truckee,exceptions,27
truckee,hold_slack_ns,0.00684
truckee,max_delays_ns,0.4
truckee,period_ns,0.8888
truckee,power_mw,212.232
truckee,setup_slack_ns,0.038973
truckee,synth_cells,80060
truckee,timed_endpoints,140169
truckee,wire_length_um,1.00503e+06
truckee_eco1,bench_pass_latency_ps,14207
truckee_eco1,bench_read16_flits_per_kcycle,542
truckee_eco1,bench_rsp_flits_per_kcycle,833
truckee_eco1,bench_write64_flits_per_kcycle,529
truckee_eco1,cell_area_um2,16352.1
truckee_eco1,core_area_um2,43401.7
truckee_eco1,die_area_um2,45270.3
truckee_eco1,excepted_endpoints,4192
truckee_eco1,exceptions,27
truckee_eco1,hold_slack_ns,0.005701
truckee_eco1,max_delays_ns,0.4
truckee_eco1,period_ns,0.8888
truckee_eco1,power_mw,223.09
truckee_eco1,setup_slack_ns,0.021186
truckee_eco1,synth_cells,89165
truckee_eco1,timed_endpoints,136280
truckee_eco1,wire_length_um,1.00445e+06
