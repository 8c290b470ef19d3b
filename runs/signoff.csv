name,figure,value
skiffwake,bench_cluster_drop,0
skiffwake,bench_cycles,26451
skiffwake,bench_edge_delivered_east,670
skiffwake,bench_edge_delivered_west,668
skiffwake,bench_edge_dropped_east,232
skiffwake,bench_edge_dropped_west,219
skiffwake,bench_overrun,0
skiffwake,bench_sustained_msps,400
skiffwake,cell_area_um2,1.26201e+06
skiffwake,core_area_um2,4.16013e+06
skiffwake,die_area_um2,8.8209e+06
skiffwake,excepted_endpoints,2186
skiffwake,exceptions,25
skiffwake,hold_slack_ns,0.115107
skiffwake,max_delays_ns,18
skiffwake,multicycles,11
skiffwake,period_ns,8.695
skiffwake,power_mw,88.8457
skiffwake,setup_slack_ns,0.911326
skiffwake,synth_cells,57383
skiffwake,timed_endpoints,126900
skiffwake,wire_length_um,3.67221e+06
