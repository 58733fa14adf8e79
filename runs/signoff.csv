name,figure,value
wve,bench_cycles,129215
wve,bench_decision_cycles_max,29
wve,bench_pixels_per_cycle,2
wve,cell_area_um2,1.31181e+06
wve,core_area_um2,6.81679e+06
wve,die_area_um2,6.93096e+06
wve,excepted_endpoints,14
wve,exceptions,9
wve,hold_slack_ns,0.135985
wve,max_delays_ns,4
wve,period_ns,8.9787
wve,power_mw,86.6363
wve,setup_slack_ns,0.060645
wve,synth_cells,61861
wve,timed_endpoints,53395
wve,wire_length_um,4.52075e+06
