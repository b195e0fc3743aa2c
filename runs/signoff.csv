name,figure,value
scc,bench_cycles_per_point,8
scc,bench_latency_cycles,24
scc,bench_traffic_end_ns,914903
scc,bench_traffic_start_ns,615192
scc,cell_area_um2,757448
scc,core_area_um2,6.12313e+06
scc,core_height_over_width,1.49946
scc,die_area_um2,6.22905e+06
scc,excepted_endpoints,0
scc,exceptions,2
scc,hold_slack_ns,0.037793
scc,period_ns,12.475
scc,points_per_us,10.02
scc,power_mw,201.93
scc,setup_slack_ns,0.401936
scc,synth_cells,67413
scc,timed_endpoints,26630
scc,wire_length_um,4.42705e+06
