name,figure,value
stager,bench_chunk_latency_cycles,11
stager,bench_cycles,5839
stager,bench_ring_beats_per_cycle,1
stager,bench_rows_per_cycle,1
stager,bench_shared_ring_beats_per_cycle,1
stager,bench_shared_rows_per_cycle,0.75
stager,bench_transpose_depth,16
stager,bench_transposed_rows_per_cycle,1
stager,cell_area_um2,7294.94
stager,core_area_um2,219424
stager,die_area_um2,221571
stager,excepted_endpoints,320
stager,exceptions,21
stager,hold_slack_ns,0.004608
stager,max_delays_ns,1
stager,multicycles,3
stager,period_ns,1
stager,power_mw,380.8
stager,setup_slack_ns,0.052854
stager,synth_cells,38187
stager,timed_endpoints,31826
stager,transposed_issue_share,1
stager,wire_length_um,542923
stager_eco,bench_chunk_latency_cycles,11
stager_eco,bench_cycles,5839
stager_eco,bench_ring_beats_per_cycle,1
stager_eco,bench_rows_per_cycle,1
stager_eco,bench_shared_ring_beats_per_cycle,1
stager_eco,bench_shared_rows_per_cycle,0.75
stager_eco,bench_transpose_depth,16
stager_eco,bench_transposed_rows_per_cycle,1
stager_eco,cell_area_um2,7308.09
stager_eco,core_area_um2,219424
stager_eco,die_area_um2,221571
stager_eco,eco_cells_changed,1199
stager_eco,excepted_endpoints,320
stager_eco,exceptions,21
stager_eco,hold_slack_ns,0.005438
stager_eco,max_delays_ns,1
stager_eco,multicycles,3
stager_eco,period_ns,1
stager_eco,power_mw,381.112
stager_eco,setup_slack_ns,0.052822
stager_eco,synth_cells,38187
stager_eco,timed_endpoints,31826
stager_eco,transposed_issue_share,1
stager_eco,wire_length_um,542943
stager_slice,bench_chunk_latency_cycles,11
stager_slice,bench_cycles,5839
stager_slice,bench_ring_beats_per_cycle,1
stager_slice,bench_rows_per_cycle,1
stager_slice,bench_shared_ring_beats_per_cycle,1
stager_slice,bench_shared_rows_per_cycle,0.75
stager_slice,bench_transpose_depth,16
stager_slice,bench_transposed_rows_per_cycle,1
stager_slice,cell_area_um2,6385.4
stager_slice,core_area_um2,19610.4
stager_slice,die_area_um2,20222.6
stager_slice,excepted_endpoints,0
stager_slice,exceptions,2
stager_slice,hold_slack_ns,0.00181
stager_slice,period_ns,1
stager_slice,power_mw,45.5111
stager_slice,setup_slack_ns,0.136639
stager_slice,synth_cells,27992
stager_slice,timed_endpoints,32914
stager_slice,wire_length_um,414667
stager_slice_eco,bench_chunk_latency_cycles,11
stager_slice_eco,bench_cycles,5839
stager_slice_eco,bench_ring_beats_per_cycle,1
stager_slice_eco,bench_rows_per_cycle,1
stager_slice_eco,bench_shared_ring_beats_per_cycle,1
stager_slice_eco,bench_shared_rows_per_cycle,0.75
stager_slice_eco,bench_transpose_depth,16
stager_slice_eco,bench_transposed_rows_per_cycle,1
stager_slice_eco,cell_area_um2,6416.29
stager_slice_eco,core_area_um2,19610.4
stager_slice_eco,die_area_um2,20222.6
stager_slice_eco,eco_cells_changed,658
stager_slice_eco,excepted_endpoints,0
stager_slice_eco,exceptions,2
stager_slice_eco,hold_slack_ns,0.000684
stager_slice_eco,period_ns,1
stager_slice_eco,power_mw,45.5346
stager_slice_eco,setup_slack_ns,0.119171
stager_slice_eco,synth_cells,27992
stager_slice_eco,timed_endpoints,32914
stager_slice_eco,wire_length_um,416803
