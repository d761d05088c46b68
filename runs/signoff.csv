name,figure,value
dsm_tile,bench_drive_samples_per_cycle,64
dsm_tile,bench_input_cycles_per_sample,4
dsm_tile,bench_workload_from_ns,2111.5
dsm_tile,bench_workload_to_ns,2635.8
dsm_tile,cell_area_um2,1153.02
dsm_tile,core_area_um2,1640.25
dsm_tile,die_area_um2,1819.88
dsm_tile,excepted_endpoints,128
dsm_tile,exceptions,3
dsm_tile,hold_slack_ns,0.013414
dsm_tile,max_delays_ns,1.111
dsm_tile,period_ns,1.111
dsm_tile,power_mw,0.893888
dsm_tile,setup_slack_ns,0.030749
dsm_tile,synth_cells,7346
dsm_tile,timed_endpoints,5100
dsm_tile,wire_length_um,21364.6
