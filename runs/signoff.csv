name,figure,value
sds,bench_bist_reset_after_start_refused,1
sds,bench_bist_start_while_busy_refused,0
sds,bench_bist_stuck_macro,9
sds,bench_bist_zero_stuck_macro,1
sds,bench_cycles,7068
sds,bench_dma_stall_cycles,82
sds,bench_illegal_count_after_clear,144
sds,bench_ring_ready_low_cycles,12
sds,bench_row_elements_per_cycle,256
sds,bench_short_len1_row_elements_per_cycle,64
sds,bench_short_len2_row_elements_per_cycle,128
sds,bench_short_len3_row_elements_per_cycle,192
sds,bench_short_len4_row_elements_per_cycle,256
sds,bench_short_len5_row_elements_per_cycle,256
sds,bench_swap_cycles_after_earliest,0
sds,bench_workload_dma_stall_cycles,175
sds,bench_workload_end_ns,6786.5
sds,bench_workload_loads_at_guard,3
sds,bench_workload_start_ns,2945.5
sds,bench_workload_window_cycles,3841
sds,cell_area_um2,9392.64
sds,core_area_um2,177240
sds,die_area_um2,180742
sds,excepted_endpoints,2550
sds,exceptions,78
sds,hold_slack_ns,0.008892
sds,max_delays_ns,36
sds,multicycles,3
sds,period_ns,1
sds,power_mw,314.315
sds,setup_slack_ns,0.002934
sds,synth_cells,16930
sds,timed_endpoints,103188
sds,wire_length_um,1.73077e+06
sds_tile,bench_bist_reset_after_start_refused,1
sds_tile,bench_bist_start_while_busy_refused,0
sds_tile,bench_bist_stuck_macro,9
sds_tile,bench_bist_zero_stuck_macro,1
sds_tile,bench_cycles,7068
sds_tile,bench_dma_stall_cycles,82
sds_tile,bench_illegal_count_after_clear,144
sds_tile,bench_ring_ready_low_cycles,12
sds_tile,bench_row_elements_per_cycle,256
sds_tile,bench_short_len1_row_elements_per_cycle,64
sds_tile,bench_short_len2_row_elements_per_cycle,128
sds_tile,bench_short_len3_row_elements_per_cycle,192
sds_tile,bench_short_len4_row_elements_per_cycle,256
sds_tile,bench_short_len5_row_elements_per_cycle,256
sds_tile,bench_swap_cycles_after_earliest,0
sds_tile,bench_workload_dma_stall_cycles,175
sds_tile,bench_workload_end_ns,6786.5
sds_tile,bench_workload_loads_at_guard,3
sds_tile,bench_workload_start_ns,2945.5
sds_tile,bench_workload_window_cycles,3841
sds_tile,cell_area_um2,4887.16
sds_tile,core_area_um2,8573.04
sds_tile,die_area_um2,8982.45
sds_tile,excepted_endpoints,0
sds_tile,exceptions,3
sds_tile,hold_slack_ns,0.006267
sds_tile,period_ns,1
sds_tile,power_mw,18.0151
sds_tile,setup_slack_ns,0.035312
sds_tile,synth_cells,23268
sds_tile,timed_endpoints,73982
sds_tile,wire_length_um,118666
