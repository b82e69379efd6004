name,figure,value
baradero_sce,bench_cycles_per_carrier,4
baradero_sce,bench_cycles_per_sample,4
baradero_sce,bench_sample_latency_cycles,10
baradero_sce,cell_area_um2,714557
baradero_sce,core_area_um2,6.12822e+06
baradero_sce,die_area_um2,6.26201e+06
baradero_sce,excepted_endpoints,17392
baradero_sce,exceptions,38
baradero_sce,hold_slack_ns,0.14676
baradero_sce,max_delays_ns,88.455
baradero_sce,period_ns,11.111
baradero_sce,power_mw,57.8003
baradero_sce,setup_slack_ns,0.998202
baradero_sce,synth_cells,51005
baradero_sce,timed_endpoints,47628
baradero_sce,wire_length_um,2.73937e+06
baradero_sce_2x1,bench_cycles_per_carrier,4
baradero_sce_2x1,bench_cycles_per_sample,4
baradero_sce_2x1,bench_sample_latency_cycles,10
baradero_sce_2x1,cell_area_um2,702721
baradero_sce_2x1,core_area_um2,6.17705e+06
baradero_sce_2x1,die_area_um2,6.29018e+06
baradero_sce_2x1,die_aspect,2
baradero_sce_2x1,excepted_endpoints,17392
baradero_sce_2x1,exceptions,38
baradero_sce_2x1,hold_slack_ns,0.118782
baradero_sce_2x1,max_delays_ns,88.455
baradero_sce_2x1,period_ns,11.111
baradero_sce_2x1,power_mw,57.4099
baradero_sce_2x1,setup_slack_ns,0.901478
baradero_sce_2x1,synth_cells,51005
baradero_sce_2x1,timed_endpoints,47550
baradero_sce_2x1,wire_length_um,2.67645e+06
