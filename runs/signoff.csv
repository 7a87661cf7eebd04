name,figure,value
cpich_meas,bench_latency_cycles,9801
cpich_meas,bench_sweeps,52
cpich_meas,bench_window_from_ns,18369
cpich_meas,bench_window_to_ns,25622
cpich_meas,cell_area_um2,14664.8
cpich_meas,core_area_um2,54252.2
cpich_meas,die_area_um2,56405.4
cpich_meas,excepted_endpoints,0
cpich_meas,exceptions,2
cpich_meas,hold_slack_ns,0.011643
cpich_meas,latency_slack_cycles,375
cpich_meas,period_ns,0.7407
cpich_meas,power_mw,99.2415
cpich_meas,setup_slack_ns,0.009803
cpich_meas,synth_cells,79179
cpich_meas,timed_endpoints,66998
cpich_meas,wire_length_um,1.07235e+06
