name,figure,value
sbm_bank,bench_cycles,1026
sbm_bank,bench_load_end_ns,2585
sbm_bank,bench_load_start_ns,1497
sbm_bank,cell_area_um2,3713.25
sbm_bank,core_area_um2,26842.2
sbm_bank,die_area_um2,27554.7
sbm_bank,excepted_endpoints,169
sbm_bank,exceptions,8
sbm_bank,hold_slack_ns,0.011569
sbm_bank,max_delays_ns,0.943
sbm_bank,period_ns,0.943
sbm_bank,power_mw,63.2517
sbm_bank,setup_slack_ns,0.046864
sbm_bank,synth_cells,18267
sbm_bank,timed_endpoints,18545
sbm_bank,wire_length_um,282985
sbm_top,bench_command_backlog_cycles,29
sbm_top,bench_command_backlog_cycles_200,29
sbm_top,bench_command_backlog_cycles_400,29
sbm_top,bench_first_beat_backlog_cycles,23
sbm_top,bench_first_beat_cycles,10
sbm_top,bench_idle_end_ns,7252
sbm_top,bench_idle_start_ns,5252
sbm_top,bench_load_end_ns,4785
sbm_top,bench_load_start_ns,3003
sbm_top,bench_plane_cycles,144
sbm_top,cell_area_um2,5166.54
sbm_top,core_area_um2,224192
sbm_top,die_area_um2,226279
sbm_top,excepted_endpoints,377
sbm_top,exceptions,12
sbm_top,hold_slack_ns,0.010992
sbm_top,max_delays_ns,0.943
sbm_top,period_ns,0.943
sbm_top,power_mw,286.627
sbm_top,setup_slack_ns,0.019025
sbm_top,synth_cells,23197
sbm_top,timed_endpoints,23057
sbm_top,wire_length_um,701443
