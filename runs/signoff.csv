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
