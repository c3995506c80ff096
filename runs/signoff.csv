name,figure,value
dpda,bench_lanes,3
dpda,bench_update_cycles,119214
dpda,bench_update_end_ns,89933
dpda,bench_update_start_ns,1627
dpda,cell_area_um2,14376.1
dpda,core_area_um2,54942.3
dpda,die_area_um2,55980.4
dpda,excepted_endpoints,608
dpda,exceptions,22
dpda,hold_slack_ns,0.006078
dpda,max_delays_ns,0.6
dpda,period_ns,0.7407
dpda,power_mw,130.487
dpda,setup_slack_ns,0.025309
dpda,synth_cells,81479
dpda,timed_endpoints,68386
dpda,update_cycles_over_bound,0.889657
dpda,wire_length_um,629539
dpda8,bench_lanes,8
dpda8,bench_update_cycles,51403
dpda8,bench_update_end_ns,39753
dpda8,bench_update_start_ns,1627
dpda8,cell_area_um2,17902
dpda8,core_area_um2,59912.4
dpda8,die_area_um2,60996.2
dpda8,excepted_endpoints,612
dpda8,exceptions,25
dpda8,hold_slack_ns,0.005967
dpda8,max_delays_ns,0.6
dpda8,period_ns,0.7407
dpda8,power_mw,136.946
dpda8,setup_slack_ns,0.023265
dpda8,synth_cells,101652
dpda8,timed_endpoints,101007
dpda8,update_cycles_over_bound,0.803172
dpda8,wire_length_um,754543
dpda_eco,bench_lanes,3
dpda_eco,bench_update_cycles,119214
dpda_eco,bench_update_end_ns,89933
dpda_eco,bench_update_start_ns,1627
dpda_eco,cell_area_um2,14399.5
dpda_eco,core_area_um2,54942.3
dpda_eco,die_area_um2,55980.4
dpda_eco,excepted_endpoints,608
dpda_eco,exceptions,22
dpda_eco,hold_slack_ns,0.006078
dpda_eco,max_delays_ns,0.6
dpda_eco,period_ns,0.7407
dpda_eco,power_mw,130.503
dpda_eco,setup_slack_ns,0.025309
dpda_eco,synth_cells,81346
dpda_eco,timed_endpoints,68386
dpda_eco,update_cycles_over_bound,0.889657
dpda_eco,wire_length_um,635176
dpda_eco12,bench_lanes,3
dpda_eco12,bench_update_cycles,119214
dpda_eco12,bench_update_end_ns,89933
dpda_eco12,bench_update_start_ns,1627
dpda_eco12,cell_area_um2,14415.1
dpda_eco12,core_area_um2,54942.3
dpda_eco12,die_area_um2,55980.4
dpda_eco12,excepted_endpoints,616
dpda_eco12,exceptions,26
dpda_eco12,hold_slack_ns,0.006078
dpda_eco12,max_delays_ns,0.6
dpda_eco12,period_ns,0.7407
dpda_eco12,power_mw,129.417
dpda_eco12,setup_slack_ns,0.025309
dpda_eco12,synth_cells,81286
dpda_eco12,timed_endpoints,68454
dpda_eco12,update_cycles_over_bound,0.889657
dpda_eco12,wire_length_um,636821
dpda_eco13,bench_lanes,3
dpda_eco13,bench_update_cycles,119214
dpda_eco13,bench_update_end_ns,89933
dpda_eco13,bench_update_start_ns,1627
dpda_eco13,cell_area_um2,14415.1
dpda_eco13,core_area_um2,54942.3
dpda_eco13,die_area_um2,55980.4
dpda_eco13,excepted_endpoints,616
dpda_eco13,exceptions,26
dpda_eco13,hold_slack_ns,0.006076
dpda_eco13,max_delays_ns,0.6
dpda_eco13,period_ns,0.7407
dpda_eco13,power_mw,129.436
dpda_eco13,setup_slack_ns,0.025265
dpda_eco13,synth_cells,81286
dpda_eco13,timed_endpoints,68454
dpda_eco13,update_cycles_over_bound,0.889657
dpda_eco13,wire_length_um,636821
dpda_rel14,bench_lanes,3
dpda_rel14,bench_update_cycles,119214
dpda_rel14,bench_update_end_ns,89933
dpda_rel14,bench_update_start_ns,1627
dpda_rel14,cell_area_um2,14406.8
dpda_rel14,core_area_um2,54942.3
dpda_rel14,die_area_um2,55980.4
dpda_rel14,excepted_endpoints,612
dpda_rel14,exceptions,25
dpda_rel14,hold_slack_ns,0.004578
dpda_rel14,max_delays_ns,0.6
dpda_rel14,period_ns,0.7407
dpda_rel14,power_mw,129.446
dpda_rel14,setup_slack_ns,0.027291
dpda_rel14,synth_cells,81629
dpda_rel14,timed_endpoints,85197
dpda_rel14,update_cycles_over_bound,0.889657
dpda_rel14,wire_length_um,629106
