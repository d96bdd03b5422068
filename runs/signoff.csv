name,figure,value
dtu_handler,bench_host_write_gbps,51.2
dtu_handler,cell_area_um2,4544.67
dtu_handler,core_area_um2,16608.6
dtu_handler,die_area_um2,17746.2
dtu_handler,excepted_endpoints,1012
dtu_handler,exceptions,8
dtu_handler,hold_slack_ns,0.017738
dtu_handler,max_delays_ns,11.25
dtu_handler,period_ns,1.25
dtu_handler,power_mw,21.9167
dtu_handler,setup_slack_ns,0.064513
dtu_handler,synth_cells,20271
dtu_handler,timed_endpoints,29941
dtu_handler,wire_length_um,263399
