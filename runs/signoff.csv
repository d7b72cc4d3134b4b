name,figure,value
rls_tile,bench_latency_cycles,80
rls_tile,cell_area_um2,3392.04
rls_tile,core_area_um2,5513.06
rls_tile,die_area_um2,5838.49
rls_tile,excepted_endpoints,0
rls_tile,exceptions,2
rls_tile,hold_slack_ns,0.006281
rls_tile,period_ns,1
rls_tile,power_mw,11.3463
rls_tile,setup_slack_ns,0.031739
rls_tile,synth_cells,16851
rls_tile,timed_endpoints,20216
rls_tile,wire_length_um,109051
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
rls_top_weight_status,bench_update_cycles,44
rls_top_weight_status,cell_area_um2,4498.45
rls_top_weight_status,core_area_um2,64491.1
rls_top_weight_status,die_area_um2,68228.9
rls_top_weight_status,excepted_endpoints,767
rls_top_weight_status,exceptions,13
rls_top_weight_status,hold_slack_ns,0.013714
rls_top_weight_status,max_delays_ns,13
rls_top_weight_status,period_ns,1
rls_top_weight_status,power_mw,118.13
rls_top_weight_status,setup_slack_ns,0.049189
rls_top_weight_status,synth_cells,23690
rls_top_weight_status,timed_endpoints,27016
rls_top_weight_status,wire_length_um,255532
