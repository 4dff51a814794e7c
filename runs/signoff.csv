name,figure,value
vlsu_part,bench_dma_read_wait_cycles,15
vlsu_part,bench_dma_write_wait_cycles,10
vlsu_part,bench_load_to_use_cycles,7
vlsu_part,bench_mbist_abort_cycles,15
vlsu_part,bench_mbist_cycles,10280
vlsu_part,bench_stream_elements_per_cycle,8
vlsu_part,bench_stride2_elements_per_cycle,6.825
vlsu_part,bench_unaligned_elements_per_cycle,6.825
vlsu_part,bench_workload_end_ns,12673
vlsu_part,bench_workload_start_ns,8237
vlsu_part,cell_area_um2,479245
vlsu_part,core_area_um2,1.42012e+06
vlsu_part,die_area_um2,1.44916e+06
vlsu_part,excepted_endpoints,0
vlsu_part,exceptions,6
vlsu_part,hold_slack_ns,0.032613
vlsu_part,period_ns,8.68
vlsu_part,power_mw,29.92
vlsu_part,setup_slack_ns,0.075222
vlsu_part,synth_cells,13543
vlsu_part,timed_endpoints,26367
vlsu_part,wire_length_um,1.4858e+06
vlsu_top,bench_dma_read_wait_cycles,15
vlsu_top,bench_dma_write_wait_cycles,10
vlsu_top,bench_load_to_use_cycles,7
vlsu_top,bench_mbist_abort_cycles,15
vlsu_top,bench_mbist_cycles,10280
vlsu_top,bench_stream_elements_per_cycle,8
vlsu_top,bench_stride2_elements_per_cycle,6.825
vlsu_top,bench_unaligned_elements_per_cycle,6.825
vlsu_top,bench_workload_end_ns,12673
vlsu_top,bench_workload_start_ns,8237
vlsu_top,cell_area_um2,1.29407e+06
vlsu_top,core_area_um2,9.48983e+06
vlsu_top,die_area_um2,9.74417e+06
vlsu_top,excepted_endpoints,132
vlsu_top,exceptions,12
vlsu_top,hold_slack_ns,0.053315
vlsu_top,max_delays_ns,8.68
vlsu_top,period_ns,8.68
vlsu_top,power_mw,185.238
vlsu_top,setup_slack_ns,0.203393
vlsu_top,synth_cells,67284
vlsu_top,timed_endpoints,56934
vlsu_top,wire_length_um,8.21995e+06
