name,figure,value
rob_upper,bench_commit_per_cycle,8
rob_upper,cell_area_um2,1325.93
rob_upper,core_area_um2,3344.3
rob_upper,die_area_um2,3344.3
rob_upper,excepted_endpoints,0
rob_upper,exceptions,2
rob_upper,hold_slack_ns,0.011386
rob_upper,period_ns,0.833333
rob_upper,power_mw,64.537
rob_upper,setup_slack_ns,0.032506
rob_upper,synth_cells,7946
rob_upper,timed_endpoints,4940
rob_upper,wire_length_um,123203
shehnai_rob,bench_commit_per_cycle,8
shehnai_rob,cell_area_um2,18051.1
shehnai_rob,core_area_um2,39773.3
shehnai_rob,die_area_um2,41982.9
shehnai_rob,excepted_endpoints,7242
shehnai_rob,exceptions,19
shehnai_rob,hold_slack_ns,0.005619
shehnai_rob,max_delays_ns,2.499
shehnai_rob,multicycles,3
shehnai_rob,period_ns,0.833333
shehnai_rob,power_mw,231.858
shehnai_rob,setup_slack_ns,0.012842
shehnai_rob,synth_cells,101581
shehnai_rob,timed_endpoints,107769
shehnai_rob,wire_length_um,1.14437e+06
