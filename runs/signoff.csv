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
cpich_meas,power_mw,99.2416
cpich_meas,setup_slack_ns,0.009803
cpich_meas,synth_cells,79179
cpich_meas,timed_endpoints,66998
cpich_meas,wire_length_um,1.07235e+06
cpich_meas_1_2,bench_latency_cycles,9801
cpich_meas_1_2,bench_sweeps,52
cpich_meas_1_2,bench_window_from_ns,18369
cpich_meas_1_2,bench_window_to_ns,25622
cpich_meas_1_2,cell_area_um2,14547.6
cpich_meas_1_2,cell_power_mw,75.1958
cpich_meas_1_2,core_area_um2,54252.2
cpich_meas_1_2,die_area_um2,56405.4
cpich_meas_1_2,excepted_endpoints,0
cpich_meas_1_2,exceptions,2
cpich_meas_1_2,hold_slack_ns,0.010612
cpich_meas_1_2,latency_slack_cycles,375
cpich_meas_1_2,period_ns,0.7407
cpich_meas_1_2,power_mw,97.8443
cpich_meas_1_2,setup_slack_ns,0.011739
cpich_meas_1_2,synth_cells,79683
cpich_meas_1_2,timed_endpoints,67004
cpich_meas_1_2,wire_length_um,1.09278e+06
cpich_meas_1_3,bench_latency_cycles,9801
cpich_meas_1_3,bench_sweeps,52
cpich_meas_1_3,bench_window_from_ns,16532
cpich_meas_1_3,bench_window_to_ns,23059
cpich_meas_1_3,cell_area_um2,15033.4
cpich_meas_1_3,cell_power_mw,83.8561
cpich_meas_1_3,core_area_um2,54252.2
cpich_meas_1_3,die_area_um2,56405.4
cpich_meas_1_3,excepted_endpoints,0
cpich_meas_1_3,exceptions,2
cpich_meas_1_3,hold_slack_ns,0.008899
cpich_meas_1_3,latency_slack_cycles,375
cpich_meas_1_3,period_ns,0.6666
cpich_meas_1_3,power_mw,109.167
cpich_meas_1_3,setup_slack_ns,0.003419
cpich_meas_1_3,synth_cells,82150
cpich_meas_1_3,timed_endpoints,71100
cpich_meas_1_3,wire_length_um,1.03532e+06
cpich_meas_1_4,bench_latency_cycles,15773
cpich_meas_1_4,bench_sweeps,86
cpich_meas_1_4,bench_window_from_ns,22793
cpich_meas_1_4,bench_window_to_ns,34465
cpich_meas_1_4,cell_area_um2,10463.2
cpich_meas_1_4,cell_power_mw,48.7683
cpich_meas_1_4,core_area_um2,47703.4
cpich_meas_1_4,die_area_um2,49723.6
cpich_meas_1_4,excepted_endpoints,0
cpich_meas_1_4,exceptions,2
cpich_meas_1_4,hold_slack_ns,0.009985
cpich_meas_1_4,latency_slack_cycles,386
cpich_meas_1_4,period_ns,0.7407
cpich_meas_1_4,power_mw,71.799
cpich_meas_1_4,setup_slack_ns,0.028489
cpich_meas_1_4,synth_cells,57353
cpich_meas_1_4,timed_endpoints,52960
cpich_meas_1_4,wire_length_um,870704
cpich_meas_eco1,bench_latency_cycles,9801
cpich_meas_eco1,bench_sweeps,52
cpich_meas_eco1,bench_window_from_ns,18369
cpich_meas_eco1,bench_window_to_ns,25622
cpich_meas_eco1,cell_area_um2,14676.8
cpich_meas_eco1,core_area_um2,54252.2
cpich_meas_eco1,die_area_um2,56405.4
cpich_meas_eco1,excepted_endpoints,0
cpich_meas_eco1,exceptions,2
cpich_meas_eco1,hold_slack_ns,0.011641
cpich_meas_eco1,latency_slack_cycles,375
cpich_meas_eco1,period_ns,0.7407
cpich_meas_eco1,power_mw,99.2532
cpich_meas_eco1,setup_slack_ns,0.008328
cpich_meas_eco1,synth_cells,79059
cpich_meas_eco1,timed_endpoints,67002
cpich_meas_eco1,wire_length_um,1.07451e+06
