# Final database, DEF and netlist of the routed layout

source flow/hre/setup.tcl

read_db $build_dir/5_route.odb
global_connect
check_placement
check_supplies 6_final

save_stage 6_final
write_verilog -include_pwr_gnd $build_dir/6_final.pg.v
