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
rls_top,cell_area_um2,4481.89
rls_top,core_area_um2,64491.1
rls_top,die_area_um2,68228.9
rls_top,excepted_endpoints,765
rls_top,exceptions,13
rls_top,hold_slack_ns,0.013923
rls_top,max_delays_ns,13
rls_top,period_ns,1
rls_top,power_mw,118.095
rls_top,setup_slack_ns,0.049189
rls_top,synth_cells,23614
rls_top,timed_endpoints,26932
rls_top,wire_length_um,254651
