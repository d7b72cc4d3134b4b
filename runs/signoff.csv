name,figure,value
rls_tile,bench_latency_cycles,80
rls_tile,cell_area_um2,3443.21
rls_tile,core_area_um2,5553.23
rls_tile,die_area_um2,5879.82
rls_tile,excepted_endpoints,0
rls_tile,exceptions,2
rls_tile,hold_slack_ns,0.008569
rls_tile,period_ns,1
rls_tile,power_mw,11.3511
rls_tile,setup_slack_ns,0.032579
rls_tile,synth_cells,17037
rls_tile,timed_endpoints,20280
rls_tile,wire_length_um,98252.1
rls_top,bench_update_cycles,44
rls_top,cell_area_um2,4545.88
rls_top,core_area_um2,65060.4
rls_top,die_area_um2,68818.1
rls_top,excepted_endpoints,763
rls_top,exceptions,13
rls_top,hold_slack_ns,0.011337
rls_top,max_delays_ns,13
rls_top,period_ns,1
rls_top,power_mw,118.154
rls_top,setup_slack_ns,0.06622
rls_top,synth_cells,23841
rls_top,timed_endpoints,27134
rls_top,wire_length_um,240075
rls_top_move_rejected,bench_update_cycles,44
rls_top_move_rejected,cell_area_um2,4586.2
rls_top_move_rejected,core_area_um2,65096.3
rls_top_move_rejected,die_area_um2,68855.9
rls_top_move_rejected,excepted_endpoints,767
rls_top_move_rejected,exceptions,13
rls_top_move_rejected,hold_slack_ns,0.004178
rls_top_move_rejected,max_delays_ns,13
rls_top_move_rejected,period_ns,1
rls_top_move_rejected,power_mw,118.121
rls_top_move_rejected,setup_slack_ns,0.072132
rls_top_move_rejected,synth_cells,24089
rls_top_move_rejected,timed_endpoints,27130
rls_top_move_rejected,wire_length_um,239481
