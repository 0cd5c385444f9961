name,figure,value
rob_upper,bench_commit_per_cycle,4.8
rob_upper,cell_area_um2,1341.68
rob_upper,core_area_um2,3359.23
rob_upper,die_area_um2,3359.23
rob_upper,excepted_endpoints,0
rob_upper,exceptions,2
rob_upper,hold_slack_ns,0.012702
rob_upper,period_ns,0.833333
rob_upper,power_mw,63.9525
rob_upper,setup_slack_ns,0.02265
rob_upper,synth_cells,7946
rob_upper,timed_endpoints,4940
rob_upper,wire_length_um,110507
