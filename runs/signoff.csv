name,figure,value
londrina,bench_cycles,10004
londrina,bench_latency_excess_cycles,19
londrina,bench_samples_per_kcycle,1000
londrina,bench_steady_from_ns,45442.7
londrina,bench_steady_to_ns,55092.7
londrina,cell_area_um2,225125
londrina,core_area_um2,3.78275e+06
londrina,die_area_um2,3.78275e+06
londrina,excepted_endpoints,4
londrina,exceptions,6
londrina,hold_slack_ns,0.044139
londrina,max_delays_ns,7.272
londrina,period_ns,7.272
londrina,power_mw,131.461
londrina,setup_slack_ns,0.271145
londrina,synth_cells,13750
londrina,timed_endpoints,10297
londrina,wire_length_um,595577
londrina_dual,bench_cycles,11883
londrina_dual,bench_latency_excess_cycles,20
londrina_dual,bench_samples_per_kcycle,1000
londrina_dual,bench_steady_from_ns,56598
londrina_dual,bench_steady_to_ns,66240.6
londrina_dual,cell_area_um2,239374
londrina_dual,core_area_um2,6.19375e+06
londrina_dual,die_area_um2,6.19375e+06
londrina_dual,excepted_endpoints,4
londrina_dual,exceptions,6
londrina_dual,hold_slack_ns,0.056329
londrina_dual,max_delays_ns,7.272
londrina_dual,period_ns,7.272
londrina_dual,power_mw,191.132
londrina_dual,setup_slack_ns,0.25167
londrina_dual,synth_cells,14373
londrina_dual,timed_endpoints,11461
londrina_dual,wire_length_um,683139
londrina_lp,bench_cycles,11869
londrina_lp,bench_latency_excess_cycles,19
londrina_lp,bench_samples_per_kcycle,1000
londrina_lp,bench_steady_from_ns,56496.2
londrina_lp,bench_steady_to_ns,66146.1
londrina_lp,cell_area_um2,265151
londrina_lp,core_area_um2,6.17964e+06
londrina_lp,die_area_um2,6.17964e+06
londrina_lp,excepted_endpoints,4
londrina_lp,exceptions,6
londrina_lp,hold_slack_ns,0.090022
londrina_lp,max_delays_ns,7.272
londrina_lp,period_ns,7.272
londrina_lp,power_mw,148
londrina_lp,setup_slack_ns,0.199498
londrina_lp,synth_cells,15336
londrina_lp,timed_endpoints,12445
londrina_lp,wire_length_um,735135
londrina_north,bench_cycles,11869
londrina_north,bench_latency_excess_cycles,19
londrina_north,bench_samples_per_kcycle,1000
londrina_north,bench_steady_from_ns,56496.2
londrina_north,bench_steady_to_ns,66146.1
londrina_north,cell_area_um2,270184
londrina_north,core_area_um2,6.29722e+06
londrina_north,die_area_um2,6.29722e+06
londrina_north,excepted_endpoints,4
londrina_north,exceptions,6
londrina_north,hold_slack_ns,0.11954
londrina_north,max_delays_ns,7.272
londrina_north,period_ns,7.272
londrina_north,power_mw,190.709
londrina_north,setup_slack_ns,0.590611
londrina_north,synth_cells,16582
londrina_north,timed_endpoints,12349
londrina_north,wire_length_um,768676
londrina_north_eco,bench_cycles,11869
londrina_north_eco,bench_latency_excess_cycles,19
londrina_north_eco,bench_samples_per_kcycle,1000
londrina_north_eco,bench_steady_from_ns,56496.2
londrina_north_eco,bench_steady_to_ns,66146.1
londrina_north_eco,cell_area_um2,270451
londrina_north_eco,core_area_um2,6.29722e+06
londrina_north_eco,die_area_um2,6.29722e+06
londrina_north_eco,excepted_endpoints,4
londrina_north_eco,exceptions,6
londrina_north_eco,hold_slack_ns,0.120626
londrina_north_eco,max_delays_ns,7.272
londrina_north_eco,period_ns,7.272
londrina_north_eco,power_mw,190.729
londrina_north_eco,setup_slack_ns,0.590612
londrina_north_eco,synth_cells,16558
londrina_north_eco,timed_endpoints,12363
londrina_north_eco,wire_length_um,775531
pathgroup,bench_cycles,10004
pathgroup,bench_latency_excess_cycles,19
pathgroup,bench_samples_per_kcycle,1000
pathgroup,bench_steady_from_ns,45442.7
pathgroup,bench_steady_to_ns,55092.7
pathgroup,cell_area_um2,274263
pathgroup,core_area_um2,769886
pathgroup,die_area_um2,781099
pathgroup,excepted_endpoints,0
pathgroup,exceptions,2
pathgroup,hold_slack_ns,0.054191
pathgroup,period_ns,7.272
pathgroup,power_mw,23.1204
pathgroup,setup_slack_ns,0.492001
pathgroup,synth_cells,17363
pathgroup,timed_endpoints,11914
pathgroup,wire_length_um,937129
pathgroup_dual,bench_cycles,11883
pathgroup_dual,bench_latency_excess_cycles,20
pathgroup_dual,bench_samples_per_kcycle,1000
pathgroup_dual,bench_steady_from_ns,56598
pathgroup_dual,bench_steady_to_ns,66240.6
pathgroup_dual,cell_area_um2,489095
pathgroup_dual,core_area_um2,1.3539e+06
pathgroup_dual,die_area_um2,1.36855e+06
pathgroup_dual,excepted_endpoints,0
pathgroup_dual,exceptions,2
pathgroup_dual,hold_slack_ns,0.053844
pathgroup_dual,period_ns,7.272
pathgroup_dual,power_mw,37.7666
pathgroup_dual,setup_slack_ns,0.310983
pathgroup_dual,synth_cells,31099
pathgroup_dual,timed_endpoints,20966
pathgroup_dual,wire_length_um,1.81685e+06
pathgroup_lp,bench_cycles,11869
pathgroup_lp,bench_latency_excess_cycles,19
pathgroup_lp,bench_samples_per_kcycle,1000
pathgroup_lp,bench_steady_from_ns,56496.2
pathgroup_lp,bench_steady_to_ns,66146.1
pathgroup_lp,cell_area_um2,487168
pathgroup_lp,core_area_um2,1.33985e+06
pathgroup_lp,die_area_um2,1.35444e+06
pathgroup_lp,excepted_endpoints,0
pathgroup_lp,exceptions,2
pathgroup_lp,hold_slack_ns,0.105999
pathgroup_lp,period_ns,7.272
pathgroup_lp,power_mw,26.9953
pathgroup_lp,setup_slack_ns,0.249534
pathgroup_lp,synth_cells,30134
pathgroup_lp,timed_endpoints,19710
pathgroup_lp,wire_length_um,1.7955e+06
pathgroup_north,bench_cycles,11869
pathgroup_north,bench_latency_excess_cycles,19
pathgroup_north,bench_samples_per_kcycle,1000
pathgroup_north,bench_steady_from_ns,56496.2
pathgroup_north,bench_steady_to_ns,66146.1
pathgroup_north,cell_area_um2,499058
pathgroup_north,core_area_um2,1.36796e+06
pathgroup_north,die_area_um2,1.38266e+06
pathgroup_north,excepted_endpoints,0
pathgroup_north,exceptions,2
pathgroup_north,hold_slack_ns,0.068415
pathgroup_north,period_ns,7.272
pathgroup_north,power_mw,37.0079
pathgroup_north,setup_slack_ns,0.231528
pathgroup_north,synth_cells,31370
pathgroup_north,timed_endpoints,19662
pathgroup_north,wire_length_um,1.90561e+06
