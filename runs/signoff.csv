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
shehnai_rob,bench_commit_per_cycle,8
shehnai_rob,cell_area_um2,17430.5
shehnai_rob,core_area_um2,39773.3
shehnai_rob,die_area_um2,41982.9
shehnai_rob,excepted_endpoints,7206
shehnai_rob,exceptions,19
shehnai_rob,hold_slack_ns,0.006009
shehnai_rob,max_delays_ns,2.499
shehnai_rob,multicycles,3
shehnai_rob,period_ns,0.833333
shehnai_rob,power_mw,230.596
shehnai_rob,setup_slack_ns,0.000565
shehnai_rob,synth_cells,99920
shehnai_rob,timed_endpoints,106215
shehnai_rob,wire_length_um,1.13309e+06
