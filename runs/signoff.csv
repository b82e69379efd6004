name,figure,value
baradero_sce,bench_cycles_per_carrier,4
baradero_sce,bench_cycles_per_sample,4
baradero_sce,bench_sample_latency_cycles,10
baradero_sce,cell_area_um2,705602
baradero_sce,core_area_um2,6.12822e+06
baradero_sce,die_area_um2,6.26201e+06
baradero_sce,excepted_endpoints,17486
baradero_sce,exceptions,38
baradero_sce,hold_slack_ns,0.140705
baradero_sce,max_delays_ns,88.455
baradero_sce,period_ns,11.111
baradero_sce,power_mw,57.6255
baradero_sce,setup_slack_ns,0.990523
baradero_sce,synth_cells,51298
baradero_sce,timed_endpoints,47750
baradero_sce,wire_length_um,2.73532e+06
baradero_sce_2x1,bench_cycles_per_carrier,4
baradero_sce_2x1,bench_cycles_per_sample,4
baradero_sce_2x1,bench_sample_latency_cycles,10
baradero_sce_2x1,cell_area_um2,706186
baradero_sce_2x1,core_area_um2,6.17705e+06
baradero_sce_2x1,die_area_um2,6.29018e+06
baradero_sce_2x1,die_aspect,2
baradero_sce_2x1,excepted_endpoints,17486
baradero_sce_2x1,exceptions,38
baradero_sce_2x1,hold_slack_ns,0.120358
baradero_sce_2x1,max_delays_ns,88.455
baradero_sce_2x1,period_ns,11.111
baradero_sce_2x1,power_mw,57.4894
baradero_sce_2x1,setup_slack_ns,0.820088
baradero_sce_2x1,synth_cells,51298
baradero_sce_2x1,timed_endpoints,47672
baradero_sce_2x1,wire_length_um,2.6761e+06
