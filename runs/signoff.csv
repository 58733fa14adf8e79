name,figure,value
wve,bench_cycles,129215
wve,bench_decision_cycles_max,29
wve,bench_pixels_per_cycle,2
wve,cell_area_um2,1.20304e+06
wve,core_area_um2,6.81679e+06
wve,die_area_um2,6.93096e+06
wve,excepted_endpoints,33
wve,exceptions,12
wve,hold_slack_ns,0.112104
wve,max_delays_ns,56.5148
wve,period_ns,8.9787
wve,power_mw,58.8568
wve,setup_slack_ns,0.368493
wve,synth_cells,51082
wve,timed_endpoints,51532
wve,wire_length_um,4.19781e+06
