name,figure,value
finkel_tile,bench_context_depth,12
finkel_tile,bench_load_cycles,52
finkel_tile,bench_macs_per_cycle,32
finkel_tile,bench_shift_end_ns,2243
finkel_tile,bench_shift_start_ns,1243
finkel_tile,bench_workload_end_ns,11579
finkel_tile,bench_workload_start_ns,10563
finkel_tile,cell_area_um2,2710.03
finkel_tile,core_area_um2,5015.52
finkel_tile,die_area_um2,5337.45
finkel_tile,excepted_endpoints,0
finkel_tile,exceptions,2
finkel_tile,hold_slack_ns,0.013115
finkel_tile,period_ns,1.017
finkel_tile,power_mw,5.99557
finkel_tile,setup_slack_ns,0.06728
finkel_tile,synth_cells,14346
finkel_tile,timed_endpoints,20205
finkel_tile,wire_length_um,87683
finkel_tile_ctx8,bench_context_depth,8
finkel_tile_ctx8,bench_load_cycles,36
finkel_tile_ctx8,bench_macs_per_cycle,32
finkel_tile_ctx8,bench_shift_end_ns,1853
finkel_tile_ctx8,bench_shift_start_ns,853
finkel_tile_ctx8,bench_workload_end_ns,8458
finkel_tile_ctx8,bench_workload_start_ns,7442
finkel_tile_ctx8,cell_area_um2,2467.36
finkel_tile_ctx8,core_area_um2,4455.65
finkel_tile_ctx8,die_area_um2,4755.18
finkel_tile_ctx8,excepted_endpoints,0
finkel_tile_ctx8,exceptions,2
finkel_tile_ctx8,hold_slack_ns,0.012602
finkel_tile_ctx8,period_ns,1.017
finkel_tile_ctx8,power_mw,5.99299
finkel_tile_ctx8,setup_slack_ns,0.065733
finkel_tile_ctx8,synth_cells,13692
finkel_tile_ctx8,timed_endpoints,17079
finkel_tile_ctx8,wire_length_um,79042.5
finkel_top,bench_context_depth,12
finkel_top,bench_load_cycles,52
finkel_top,bench_macs_per_cycle,32
finkel_top,bench_shift_end_ns,2243
finkel_top,bench_shift_start_ns,1243
finkel_top,bench_workload_end_ns,11579
finkel_top,bench_workload_start_ns,10563
finkel_top,cell_area_um2,4516.75
finkel_top,core_area_um2,23077.9
finkel_top,die_area_um2,71747.6
finkel_top,excepted_endpoints,30
finkel_top,exceptions,11
finkel_top,hold_slack_ns,0.013492
finkel_top,load_overhead_cycles,4
finkel_top,max_delays_ns,1.017
finkel_top,period_ns,1.017
finkel_top,power_mw,95.8852
finkel_top,setup_slack_ns,0.031118
finkel_top,synth_cells,21760
finkel_top,timed_endpoints,38133
finkel_top,wire_length_um,299297
finkel_top_ctx8,bench_context_depth,8
finkel_top_ctx8,bench_load_cycles,36
finkel_top_ctx8,bench_macs_per_cycle,32
finkel_top_ctx8,bench_shift_end_ns,1853
finkel_top_ctx8,bench_shift_start_ns,853
finkel_top_ctx8,bench_workload_end_ns,8458
finkel_top_ctx8,bench_workload_start_ns,7442
finkel_top_ctx8,cell_area_um2,4450.01
finkel_top_ctx8,core_area_um2,20659.3
finkel_top_ctx8,die_area_um2,64357.3
finkel_top_ctx8,excepted_endpoints,30
finkel_top_ctx8,exceptions,11
finkel_top_ctx8,hold_slack_ns,0.014937
finkel_top_ctx8,load_overhead_cycles,4
finkel_top_ctx8,max_delays_ns,1.017
finkel_top_ctx8,period_ns,1.017
finkel_top_ctx8,power_mw,95.8454
finkel_top_ctx8,setup_slack_ns,0.009555
finkel_top_ctx8,synth_cells,21551
finkel_top_ctx8,timed_endpoints,37725
finkel_top_ctx8,wire_length_um,283603
