name,figure,value
hre,bench_cycles_per_output,8
hre,bench_idle_end_ns,42116
hre,bench_idle_start_ns,21016
hre,cell_area_um2,816983
hre,core_area_um2,4.19118e+06
hre,die_area_um2,4.25783e+06
hre,excepted_endpoints,362
hre,exceptions,15
hre,hold_slack_ns,0.086977
hre,max_delays_ns,12.518
hre,period_ns,7.518
hre,power_mw,103.986
hre,setup_slack_ns,0.57969
hre,synth_cells,43857
hre,timed_endpoints,26456
hre,wire_length_um,2.72872e+06
