name,figure,value
saat_slice,bench_cycles,19008
saat_slice,bench_postings_per_kcycle,4000
saat_slice,bench_postings_per_kcycle_queries,3906
saat_slice,bench_postings_per_kcycle_random,3326
saat_slice,cell_area_um2,9978.51
saat_slice,core_area_um2,45888.2
saat_slice,die_area_um2,47795.7
saat_slice,excepted_endpoints,1070
saat_slice,exceptions,14
saat_slice,hold_slack_ns,0.003722
saat_slice,max_delays_ns,11.77
saat_slice,period_ns,0.937
saat_slice,power_mw,95.4412
saat_slice,setup_slack_ns,0.018679
saat_slice,synth_cells,59052
saat_slice,timed_endpoints,50392
saat_slice,wire_length_um,517695
saat_slice_eco2,bench_cycles,19008
saat_slice_eco2,bench_postings_per_kcycle,4000
saat_slice_eco2,bench_postings_per_kcycle_queries,3906
saat_slice_eco2,bench_postings_per_kcycle_random,3326
saat_slice_eco2,cell_area_um2,10135.9
saat_slice_eco2,core_area_um2,45888.2
saat_slice_eco2,die_area_um2,47795.7
saat_slice_eco2,excepted_endpoints,1072
saat_slice_eco2,exceptions,14
saat_slice_eco2,hold_slack_ns,0.00414
saat_slice_eco2,max_delays_ns,11.77
saat_slice_eco2,period_ns,0.937
saat_slice_eco2,power_mw,95.3933
saat_slice_eco2,setup_slack_ns,0.018287
saat_slice_eco2,synth_cells,59420
saat_slice_eco2,timed_endpoints,50391
saat_slice_eco2,wire_length_um,523263
