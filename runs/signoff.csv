name,figure,value
dsm_tile,bench_drive_samples_per_cycle,64
dsm_tile,bench_input_cycles_per_sample,4
dsm_tile,bench_workload_from_ns,2504.5
dsm_tile,bench_workload_to_ns,2976.5
dsm_tile,cell_area_um2,1210.71
dsm_tile,core_area_um2,1965.5
dsm_tile,die_area_um2,2161.69
dsm_tile,excepted_endpoints,132
dsm_tile,exceptions,3
dsm_tile,hold_slack_ns,0.015113
dsm_tile,max_delays_ns,1
dsm_tile,period_ns,1
dsm_tile,power_mw,0.83855
dsm_tile,setup_slack_ns,0.055699
dsm_tile,synth_cells,7473
dsm_tile,timed_endpoints,5836
dsm_tile,wire_length_um,23916
dsm_tile_eco,bench_drive_samples_per_cycle,64
dsm_tile_eco,bench_input_cycles_per_sample,4
dsm_tile_eco,bench_workload_from_ns,2511.4
dsm_tile_eco,bench_workload_to_ns,3035.8
dsm_tile_eco,cell_area_um2,1157.13
dsm_tile_eco,core_area_um2,1819.88
dsm_tile_eco,die_area_um2,2008.83
dsm_tile_eco,excepted_endpoints,132
dsm_tile_eco,exceptions,3
dsm_tile_eco,hold_slack_ns,0.016438
dsm_tile_eco,max_delays_ns,1.111
dsm_tile_eco,period_ns,1.111
dsm_tile_eco,power_mw,0.758483
dsm_tile_eco,setup_slack_ns,0.035168
dsm_tile_eco,synth_cells,7376
dsm_tile_eco,timed_endpoints,5156
dsm_tile_eco,wire_length_um,21817.9
dsm_top,bench_drive_samples_per_cycle,64
dsm_top,bench_input_cycles_per_sample,4
dsm_top,bench_workload_from_ns,2504.5
dsm_top,bench_workload_to_ns,2976.5
dsm_top,cell_area_um2,1330.37
dsm_top,core_area_um2,48595
dsm_top,die_area_um2,51449.3
dsm_top,excepted_endpoints,204
dsm_top,exceptions,7
dsm_top,hold_slack_ns,0.017846
dsm_top,max_delays_ns,1
dsm_top,period_ns,1
dsm_top,power_mw,14.7418
dsm_top,setup_slack_ns,0.033378
dsm_top,synth_cells,5591
dsm_top,timed_endpoints,8622
dsm_top,wire_length_um,108080
dsm_top_eco,bench_drive_samples_per_cycle,64
dsm_top_eco,bench_input_cycles_per_sample,4
dsm_top_eco,bench_workload_from_ns,2511.4
dsm_top_eco,bench_workload_to_ns,3035.8
dsm_top_eco,cell_area_um2,1310.65
dsm_top_eco,core_area_um2,45687.1
dsm_top_eco,die_area_um2,48457.4
dsm_top_eco,excepted_endpoints,200
dsm_top_eco,exceptions,7
dsm_top_eco,hold_slack_ns,0.018235
dsm_top_eco,max_delays_ns,1.111
dsm_top_eco,period_ns,1.111
dsm_top_eco,power_mw,13.3721
dsm_top_eco,setup_slack_ns,0.049652
dsm_top_eco,synth_cells,5277
dsm_top_eco,timed_endpoints,8586
dsm_top_eco,wire_length_um,105813
