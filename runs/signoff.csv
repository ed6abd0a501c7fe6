name,figure,value
sbm_bank,bench_first_beat_cycles,10
sbm_bank,bench_idle_end_ns,7252
sbm_bank,bench_idle_start_ns,5252
sbm_bank,bench_load_end_ns,4785
sbm_bank,bench_load_start_ns,3003
sbm_bank,bench_plane_cycles,144
sbm_bank,cell_area_um2,3691.55
sbm_bank,core_area_um2,26771.5
sbm_bank,die_area_um2,27483
sbm_bank,excepted_endpoints,169
sbm_bank,exceptions,8
sbm_bank,hold_slack_ns,0.013173
sbm_bank,max_delays_ns,0.943
sbm_bank,period_ns,0.943
sbm_bank,power_mw,35.6481
sbm_bank,setup_slack_ns,0.214679
sbm_bank,synth_cells,18065
sbm_bank,timed_endpoints,18509
sbm_bank,wire_length_um,284736
sbm_top,bench_first_beat_cycles,10
sbm_top,bench_idle_end_ns,7252
sbm_top,bench_idle_start_ns,5252
sbm_top,bench_load_end_ns,4785
sbm_top,bench_load_start_ns,3003
sbm_top,bench_plane_cycles,144
sbm_top,cell_area_um2,5157.27
sbm_top,core_area_um2,223756
sbm_top,die_area_um2,225841
sbm_top,excepted_endpoints,377
sbm_top,exceptions,12
sbm_top,hold_slack_ns,0.006137
sbm_top,max_delays_ns,0.943
sbm_top,period_ns,0.943
sbm_top,power_mw,158.017
sbm_top,setup_slack_ns,0.048812
sbm_top,synth_cells,22985
sbm_top,timed_endpoints,22919
sbm_top,wire_length_um,702097
