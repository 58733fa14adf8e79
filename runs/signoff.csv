name,figure,value
wve,bench_cycles,129215
wve,bench_decision_cycles_max,29
wve,bench_pixels_per_cycle,2
wve,cell_area_um2,1.28467e+06
wve,core_area_um2,6.81679e+06
wve,die_area_um2,6.93096e+06
wve,excepted_endpoints,33
wve,exceptions,12
wve,hold_slack_ns,0.119404
wve,max_delays_ns,56.5148
wve,period_ns,8.9787
wve,power_mw,86.4134
wve,setup_slack_ns,0.28503
wve,synth_cells,61752
wve,timed_endpoints,53816
wve,wire_length_um,4.45415e+06
