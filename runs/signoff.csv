name,figure,value
hre,bench_cycles_per_output,8
hre,bench_idle_end_ns,41766
hre,bench_idle_start_ns,20666
hre,cell_area_um2,829950
hre,core_area_um2,4.19118e+06
hre,die_area_um2,4.25783e+06
hre,excepted_endpoints,364
hre,exceptions,15
hre,hold_slack_ns,0.127477
hre,max_delays_ns,12.518
hre,period_ns,7.518
hre,power_mw,102.464
hre,setup_slack_ns,0.31157
hre,synth_cells,43959
hre,timed_endpoints,26550
hre,wire_length_um,2.67875e+06
