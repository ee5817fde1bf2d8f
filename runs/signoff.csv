name,figure,value
ntd_lane,bench_cycles,10918
ntd_lane,bench_texel_interval_cycles,7
ntd_lane,bench_texel_latency_cycles,71
ntd_lane,bench_texel_latency_paced_with_waits_cycles,77
ntd_lane,bench_texel_latency_pacing_cycles,74
ntd_lane,bench_texel_latency_sparse_cycles,62
ntd_lane,bench_virus_end_ns,9901.12
ntd_lane,bench_virus_start_ns,3036.08
ntd_lane,cell_area_um2,9194.73
ntd_lane,core_area_um2,20323.4
ntd_lane,die_area_um2,20943.9
ntd_lane,excepted_endpoints,0
ntd_lane,exceptions,1
ntd_lane,hold_slack_ns,0.007102
ntd_lane,period_ns,0.943
ntd_lane,power_mw,52.3082
ntd_lane,setup_slack_ns,0.004118
ntd_lane,synth_cells,74440
ntd_lane,timed_endpoints,27996
ntd_lane,wire_length_um,386637
ntd_top,bench_cycles,10918
ntd_top,bench_texel_interval_cycles,7
ntd_top,bench_texel_latency_cycles,71
ntd_top,bench_texel_latency_paced_with_waits_cycles,77
ntd_top,bench_texel_latency_pacing_cycles,74
ntd_top,bench_texel_latency_sparse_cycles,62
ntd_top,bench_virus_end_ns,9901.12
ntd_top,bench_virus_start_ns,3036.08
ntd_top,cell_area_um2,5641.51
ntd_top,core_area_um2,200131
ntd_top,die_area_um2,202668
ntd_top,excepted_endpoints,6354
ntd_top,exceptions,18
ntd_top,hold_slack_ns,0.013813
ntd_top,max_delays_ns,18.943
ntd_top,period_ns,0.943
ntd_top,power_mw,322.02
ntd_top,setup_slack_ns,0.006428
ntd_top,synth_cells,21839
ntd_top,timed_endpoints,24027
ntd_top,wire_length_um,907648
