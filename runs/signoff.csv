name,figure,value
scc,bench_cycles_per_point,8
scc,bench_latency_cycles,24
scc,bench_traffic_end_ns,914903
scc,bench_traffic_start_ns,615192
scc,cell_area_um2,761459
scc,core_area_um2,6.12313e+06
scc,core_height_over_width,1.49946
scc,die_area_um2,6.22905e+06
scc,excepted_endpoints,0
scc,exceptions,2
scc,hold_slack_ns,0.046023
scc,period_ns,12.475
scc,points_per_us,10.02
scc,power_mw,204.912
scc,setup_slack_ns,0.415378
scc,synth_cells,67413
scc,timed_endpoints,26630
scc,wire_length_um,4.49745e+06
scc_eco,bench_colliding_load_collisions,239
scc_eco,bench_colliding_load_cycles_per_point,8.726
scc_eco,bench_colliding_load_cycles_per_write,12
scc_eco,bench_colliding_load_stalled_edges,239
scc_eco,bench_cycles_per_point,8
scc_eco,bench_latency_cycles,24
scc_eco,bench_spread_load_collisions,1
scc_eco,bench_spread_load_cycles_per_point,8.001
scc_eco,bench_spread_load_cycles_per_write,12
scc_eco,bench_spread_load_stalled_edges,1
scc_eco,bench_traffic_collisions,0
scc_eco,bench_traffic_cycles_per_point,8
scc_eco,bench_traffic_end_ns,914903
scc_eco,bench_traffic_stalled_edges,0
scc_eco,bench_traffic_start_ns,615192
scc_eco,cell_area_um2,762737
scc_eco,core_area_um2,6.12313e+06
scc_eco,core_height_over_width,1.49946
scc_eco,die_area_um2,6.22905e+06
scc_eco,excepted_endpoints,0
scc_eco,exceptions,2
scc_eco,hold_slack_ns,0.03943
scc_eco,period_ns,12.475
scc_eco,points_per_us,10.02
scc_eco,power_mw,205.12
scc_eco,setup_slack_ns,0.44842
scc_eco,synth_cells,67461
scc_eco,timed_endpoints,26642
scc_eco,wire_length_um,4.52056e+06
