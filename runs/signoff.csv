name,figure,value
classifier_tile,bench_cycles,26211
classifier_tile,bench_edges_per_kcycle,453.8
classifier_tile,bench_edges_per_kcycle_high_accept,437.2
classifier_tile,bench_edges_per_kcycle_spread,410.9
classifier_tile,bench_idle_end_ns,39043.7
classifier_tile,bench_idle_start_ns,17303.7
classifier_tile,bench_mac_lanes,24
classifier_tile,bench_two_sectors_end_ns,20611.9
classifier_tile,bench_two_sectors_start_ns,13803.9
classifier_tile,bench_workload_end_ns,20825.3
classifier_tile,bench_workload_start_ns,13803.9
classifier_tile,cell_area_um2,3687.76
classifier_tile,core_area_um2,6130.6
classifier_tile,die_area_um2,6289.7
classifier_tile,excepted_endpoints,0
classifier_tile,exceptions,2
classifier_tile,hold_slack_ns,0.006184
classifier_tile,period_ns,0.88889
classifier_tile,power_mw,14.0409
classifier_tile,setup_slack_ns,0.041704
classifier_tile,synth_cells,28438
classifier_tile,timed_endpoints,9340
classifier_tile,wire_length_um,97534.7
track_finder,bench_cycles,26211
track_finder,bench_edges_per_kcycle,453.8
track_finder,bench_edges_per_kcycle_high_accept,437.2
track_finder,bench_edges_per_kcycle_spread,410.9
track_finder,bench_idle_end_ns,39043.7
track_finder,bench_idle_start_ns,17303.7
track_finder,bench_mac_lanes,24
track_finder,bench_two_sectors_end_ns,20611.9
track_finder,bench_two_sectors_start_ns,13803.9
track_finder,bench_workload_end_ns,20825.3
track_finder,bench_workload_start_ns,13803.9
track_finder,cell_area_um2,10409.3
track_finder,core_area_um2,89913.5
track_finder,die_area_um2,91298.6
track_finder,edges_per_kcycle_at_24_lanes,453.8
track_finder,excepted_endpoints,588
track_finder,exceptions,16
track_finder,hold_slack_ns,0.000454
track_finder,max_delays_ns,0.88889
track_finder,period_ns,0.88889
track_finder,power_mw,204.563
track_finder,setup_slack_ns,0.015273
track_finder,synth_cells,64219
track_finder,timed_endpoints,57849
track_finder,wire_length_um,632056
