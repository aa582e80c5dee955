# Timing-driven global placement at the slow corner

source flow/hre/setup.tcl

read_db $build_dir/floorplan.odb
read_constraints [list $sdc_func]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained $build_dir/place.unconstrained.rpt

# Port buffers
buffer_ports
# scan_en and scan_mode are held by case analysis in both modes, which buffer_ports passes over.
foreach port {scan_en scan_mode} {
    insert_buffer -net [[[block] findBTerm $port] getNet] -buffer_cell sg13g2_buf_4 \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Placement
global_placement -timing_driven -density $place_density

# Scan chains
source flow/hre/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build_dir/place.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build_dir/place.hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place.electrical.rpt

global_connect
check_macros
check_supplies place
save_stage place
