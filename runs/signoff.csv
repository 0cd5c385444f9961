name,figure,value
rob_upper,bench_commit_per_cycle,8
rob_upper,cell_area_um2,1329.42
rob_upper,core_area_um2,3344.3
rob_upper,die_area_um2,3344.3
rob_upper,excepted_endpoints,0
rob_upper,exceptions,2
rob_upper,hold_slack_ns,0.011278
rob_upper,period_ns,0.833333
rob_upper,power_mw,64.5132
rob_upper,setup_slack_ns,0.021041
rob_upper,synth_cells,7946
rob_upper,timed_endpoints,4940
rob_upper,wire_length_um,120554
shehnai_rob,bench_commit_per_cycle,4.8
shehnai_rob,cell_area_um2,14656.8
shehnai_rob,core_area_um2,38698.4
shehnai_rob,die_area_um2,40878.1
shehnai_rob,excepted_endpoints,1638
shehnai_rob,exceptions,18
shehnai_rob,hold_slack_ns,0.008046
shehnai_rob,max_delays_ns,0.833
shehnai_rob,multicycles,3
shehnai_rob,period_ns,0.833333
shehnai_rob,power_mw,221.618
shehnai_rob,setup_slack_ns,0.020179
shehnai_rob,synth_cells,80704
shehnai_rob,timed_endpoints,93866
shehnai_rob,wire_length_um,962742
