name,figure,value
baradero_sce,bench_cycles_per_carrier,4
baradero_sce,bench_cycles_per_sample,4
baradero_sce,bench_sample_latency_cycles,10
baradero_sce,cell_area_um2,672082
baradero_sce,core_area_um2,6.12822e+06
baradero_sce,die_area_um2,6.26201e+06
baradero_sce,excepted_endpoints,16670
baradero_sce,exceptions,38
baradero_sce,hold_slack_ns,0.150116
baradero_sce,max_delays_ns,90.677
baradero_sce,period_ns,13.333
baradero_sce,power_mw,54.9134
baradero_sce,setup_slack_ns,0.989195
baradero_sce,synth_cells,47449
baradero_sce,timed_endpoints,46443
baradero_sce,wire_length_um,2.70963e+06
