name,figure,value
kudus_hrs,bench_dense_cycles_per_document,16.072
kudus_hrs,bench_dense_lanes,16
kudus_hrs,bench_dense_unstalled_cycles_per_document,16.072
kudus_hrs,bench_walker_candidates_per_cycle_k1,1
kudus_hrs,bench_walker_candidates_per_cycle_k2,0.889
kudus_hrs,bench_walker_candidates_per_cycle_k4,0.727
kudus_hrs,bench_walker_candidates_per_cycle_k8,0.421
kudus_hrs,cell_area_um2,17740.9
kudus_hrs,core_area_um2,47355.8
kudus_hrs,dense_rate_ratio,1.0045
kudus_hrs,die_area_um2,48540.9
kudus_hrs,excepted_endpoints,0
kudus_hrs,exceptions,2
kudus_hrs,hold_slack_ns,0.008633
kudus_hrs,period_ns,0.909
kudus_hrs,power_mw,95.7398
kudus_hrs,setup_slack_ns,0.006263
kudus_hrs,synth_cells,101998
kudus_hrs,timed_endpoints,91184
kudus_hrs,wire_length_um,915274
