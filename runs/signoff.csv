name,figure,value
dtu_handler,bench_host_write_gbps,51.2
dtu_handler,cell_area_um2,4572.57
dtu_handler,core_area_um2,16667.2
dtu_handler,die_area_um2,17775.2
dtu_handler,excepted_endpoints,1012
dtu_handler,exceptions,8
dtu_handler,hold_slack_ns,0.018451
dtu_handler,max_delays_ns,11.25
dtu_handler,period_ns,1.25
dtu_handler,power_mw,22.1179
dtu_handler,setup_slack_ns,0.051698
dtu_handler,synth_cells,20456
dtu_handler,timed_endpoints,29979
dtu_handler,wire_length_um,266758
dtu_handler_eco,bench_host_write_gbps,51.2
dtu_handler_eco,cell_area_um2,4572.57
dtu_handler_eco,core_area_um2,16667.2
dtu_handler_eco,die_area_um2,17775.2
dtu_handler_eco,excepted_endpoints,1012
dtu_handler_eco,exceptions,8
dtu_handler_eco,hold_slack_ns,0.018452
dtu_handler_eco,max_delays_ns,11.25
dtu_handler_eco,period_ns,1.25
dtu_handler_eco,power_mw,22.125
dtu_handler_eco,setup_slack_ns,0.035673
dtu_handler_eco,synth_cells,20390
dtu_handler_eco,timed_endpoints,29981
dtu_handler_eco,wire_length_um,274741
dtu_top,bench_host_write_gbps,51.2
dtu_top,cell_area_um2,13625.1
dtu_top,core_area_um2,298223
dtu_top,die_area_um2,298574
dtu_top,excepted_endpoints,20230
dtu_top,exceptions,20
dtu_top,hold_slack_ns,0.011152
dtu_top,max_delays_ns,20
dtu_top,period_ns,1.25
dtu_top,power_mw,208.611
dtu_top,setup_slack_ns,0.004104
dtu_top,synth_cells,39353
dtu_top,timed_endpoints,77637
dtu_top,wire_length_um,2.94935e+06
dtu_top_eco,bench_host_write_gbps,51.2
dtu_top_eco,cell_area_um2,13625.1
dtu_top_eco,core_area_um2,298223
dtu_top_eco,die_area_um2,298574
dtu_top_eco,eco_cells_changed,0
dtu_top_eco,excepted_endpoints,20230
dtu_top_eco,exceptions,20
dtu_top_eco,hold_slack_ns,0.011152
dtu_top_eco,max_delays_ns,20
dtu_top_eco,period_ns,1.25
dtu_top_eco,power_mw,208.668
dtu_top_eco,setup_slack_ns,0.003263
dtu_top_eco,synth_cells,39353
dtu_top_eco,timed_endpoints,77637
dtu_top_eco,wire_length_um,2.94935e+06
