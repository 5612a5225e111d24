name,figure,value
truckee,bench_pass_latency_ps,14207
truckee,bench_read16_flits_per_kcycle,535
truckee,bench_rsp_flits_per_kcycle,780
truckee,bench_write64_flits_per_kcycle,527
truckee,cell_area_um2,15692.8
truckee,core_area_um2,43401.7
truckee,die_area_um2,45270.3
truckee,excepted_endpoints,3758
truckee,exceptions,27
truckee,hold_slack_ns,0.007109
truckee,max_delays_ns,0.4
truckee,period_ns,0.8888
truckee,power_mw,221.369
truckee,setup_slack_ns,0.018695
truckee,synth_cells,85822
truckee,timed_endpoints,131515
truckee,wire_length_um,981483
