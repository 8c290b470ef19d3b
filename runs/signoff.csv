name,figure,value
skiffwake,bench_cluster_drop,0
skiffwake,bench_cycles,26451
skiffwake,bench_edge_delivered_east,670
skiffwake,bench_edge_delivered_west,668
skiffwake,bench_edge_dropped_east,232
skiffwake,bench_edge_dropped_west,219
skiffwake,bench_overrun,0
skiffwake,bench_sustained_msps,400
skiffwake,cell_area_um2,1.43514e+06
skiffwake,core_area_um2,4.16013e+06
skiffwake,die_area_um2,8.8209e+06
skiffwake,excepted_endpoints,2474
skiffwake,exceptions,25
skiffwake,hold_slack_ns,0.110847
skiffwake,max_delays_ns,18
skiffwake,multicycles,11
skiffwake,period_ns,8.695
skiffwake,power_mw,60.904
skiffwake,setup_slack_ns,0.646884
skiffwake,synth_cells,57933
skiffwake,timed_endpoints,142950
skiffwake,wire_length_um,4.35409e+06
skiffwake_eco,bench_cluster_drop,0
skiffwake_eco,bench_cycles,26451
skiffwake_eco,bench_edge_delivered_east,670
skiffwake_eco,bench_edge_delivered_west,668
skiffwake_eco,bench_edge_dropped_east,232
skiffwake_eco,bench_edge_dropped_west,219
skiffwake_eco,bench_overrun,0
skiffwake_eco,bench_sustained_msps,400
skiffwake_eco,cell_area_um2,1.28581e+06
skiffwake_eco,core_area_um2,4.16013e+06
skiffwake_eco,die_area_um2,8.8209e+06
skiffwake_eco,excepted_endpoints,2222
skiffwake_eco,exceptions,25
skiffwake_eco,hold_slack_ns,0.10207
skiffwake_eco,max_delays_ns,18
skiffwake_eco,multicycles,11
skiffwake_eco,period_ns,8.695
skiffwake_eco,power_mw,59.7145
skiffwake_eco,setup_slack_ns,0.605268
skiffwake_eco,synth_cells,53069
skiffwake_eco,timed_endpoints,134250
skiffwake_eco,wire_length_um,3.78574e+06
