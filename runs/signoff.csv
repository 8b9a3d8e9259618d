name,figure,value
kudus_hrs,bench_dense_cycles_per_document,16.073
kudus_hrs,bench_dense_lanes,16
kudus_hrs,bench_dense_unstalled_cycles_per_document,16.073
kudus_hrs,bench_walker_candidates_per_cycle_k1,1
kudus_hrs,bench_walker_candidates_per_cycle_k2,1
kudus_hrs,bench_walker_candidates_per_cycle_k3,1
kudus_hrs,bench_walker_candidates_per_cycle_k4,1
kudus_hrs,bench_walker_candidates_per_cycle_k5,0.8
kudus_hrs,bench_walker_candidates_per_cycle_k6,0.667
kudus_hrs,bench_walker_candidates_per_cycle_k7,0.571
kudus_hrs,bench_walker_candidates_per_cycle_k8,0.5
kudus_hrs,cell_area_um2,18236.6
kudus_hrs,core_area_um2,47355.8
kudus_hrs,dense_rate_ratio,1.00456
kudus_hrs,die_area_um2,48540.9
kudus_hrs,excepted_endpoints,0
kudus_hrs,exceptions,2
kudus_hrs,hold_slack_ns,0.00851
kudus_hrs,period_ns,0.909
kudus_hrs,power_mw,95.0385
kudus_hrs,setup_slack_ns,0.010066
kudus_hrs,synth_cells,104187
kudus_hrs,timed_endpoints,94892
kudus_hrs,wire_length_um,925128
