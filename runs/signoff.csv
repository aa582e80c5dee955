name,figure,value
hre,bench_cycles_per_output,8
hre,bench_idle_end_ns,41716
hre,bench_idle_start_ns,20616
hre,cell_area_um2,818285
hre,core_area_um2,4.19118e+06
hre,die_area_um2,4.25783e+06
hre,excepted_endpoints,364
hre,exceptions,15
hre,hold_slack_ns,0.119855
hre,max_delays_ns,12.518
hre,period_ns,7.518
hre,power_mw,95.2498
hre,setup_slack_ns,1.27903
hre,standard_cell_power_mw,49.8229
hre,synth_cells,41085
hre,timed_endpoints,28307
hre,wire_length_um,2.61316e+06
hre_150,bench_cycles_per_output,8
hre_150,bench_idle_end_ns,40666
hre_150,bench_idle_start_ns,19566
hre_150,cell_area_um2,818285
hre_150,core_area_um2,4.19118e+06
hre_150,die_area_um2,4.25783e+06
hre_150,excepted_endpoints,364
hre_150,exceptions,15
hre_150,hold_slack_ns,0.119855
hre_150,max_delays_ns,11.666
hre_150,period_ns,6.666
hre_150,power_mw,105.988
hre_150,setup_slack_ns,0.427032
hre_150,standard_cell_power_mw,55.844
hre_150,synth_cells,41085
hre_150,timed_endpoints,28307
hre_150,wire_length_um,2.61316e+06
