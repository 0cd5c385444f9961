name,figure,value
rob_upper,bench_commit_per_cycle,4.8
rob_upper,cell_area_um2,1369.67
rob_upper,core_area_um2,3359.23
rob_upper,die_area_um2,3359.23
rob_upper,excepted_endpoints,0
rob_upper,exceptions,2
rob_upper,hold_slack_ns,0.011508
rob_upper,period_ns,0.833333
rob_upper,power_mw,64.0451
rob_upper,setup_slack_ns,-0.001573
rob_upper,synth_cells,7946
rob_upper,timed_endpoints,4940
rob_upper,wire_length_um,113264
