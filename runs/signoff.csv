name,figure,value
wve,bench_cycles,129215
wve,bench_decision_cycles_max,29
wve,bench_pixels_per_cycle,2
wve,cell_area_um2,1.24832e+06
wve,core_area_um2,6.81679e+06
wve,die_area_um2,6.93096e+06
wve,excepted_endpoints,47
wve,exceptions,11
wve,hold_slack_ns,0.107932
wve,max_delays_ns,56.5148
wve,period_ns,8.9787
wve,power_mw,61.4922
wve,setup_slack_ns,0.788437
wve,synth_cells,52370
wve,timed_endpoints,65746
wve,wire_length_um,4.4665e+06
