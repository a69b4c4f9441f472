name,figure,value
saat_slice,bench_cycles,18944
saat_slice,bench_postings_per_kcycle,4000
saat_slice,bench_postings_per_kcycle_queries,3906
saat_slice,bench_postings_per_kcycle_random,3326
saat_slice,cell_area_um2,9922.39
saat_slice,core_area_um2,45888.2
saat_slice,die_area_um2,47795.7
saat_slice,excepted_endpoints,938
saat_slice,exceptions,14
saat_slice,hold_slack_ns,0.005791
saat_slice,max_delays_ns,11.77
saat_slice,period_ns,0.937
saat_slice,power_mw,94.7855
saat_slice,setup_slack_ns,0.015454
saat_slice,synth_cells,58842
saat_slice,timed_endpoints,50256
saat_slice,wire_length_um,519663
