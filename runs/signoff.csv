name,figure,value
saat_slice,bench_cycles,18944
saat_slice,bench_postings_per_kcycle,4000
saat_slice,bench_postings_per_kcycle_queries,3906
saat_slice,bench_postings_per_kcycle_random,3326
saat_slice,cell_area_um2,9922.91
saat_slice,core_area_um2,45888.2
saat_slice,die_area_um2,47795.7
saat_slice,excepted_endpoints,938
saat_slice,exceptions,14
saat_slice,hold_slack_ns,0.005456
saat_slice,max_delays_ns,11.77
saat_slice,period_ns,0.937
saat_slice,power_mw,94.7802
saat_slice,setup_slack_ns,0.012106
saat_slice,synth_cells,58842
saat_slice,timed_endpoints,50256
saat_slice,wire_length_um,519321
saat_slice_eco1,bench_cycles,19008
saat_slice_eco1,bench_postings_per_kcycle,4000
saat_slice_eco1,bench_postings_per_kcycle_queries,3906
saat_slice_eco1,bench_postings_per_kcycle_random,3326
saat_slice_eco1,cell_area_um2,9954.71
saat_slice_eco1,core_area_um2,45888.2
saat_slice_eco1,die_area_um2,47795.7
saat_slice_eco1,excepted_endpoints,1070
saat_slice_eco1,exceptions,14
saat_slice_eco1,hold_slack_ns,0.005449
saat_slice_eco1,max_delays_ns,11.77
saat_slice_eco1,period_ns,0.937
saat_slice_eco1,power_mw,94.8205
saat_slice_eco1,setup_slack_ns,0.0121
saat_slice_eco1,synth_cells,59186
saat_slice_eco1,timed_endpoints,50390
saat_slice_eco1,wire_length_um,524655
