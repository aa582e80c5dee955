# Global and detailed routing, antennas and fill

source flow/lib/env.tcl
source flow/lib/checks.tcl
source flow/lib/shapes.tcl
source flow/hre/config.tcl

source flow/hre/scenes.tcl

read_db $build_dir/4_cts.odb
source $platform/setRC.tcl
define_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
set_dont_use $dont_use

# Layers
# Metal2 and Metal3 carry most pin access and are held back hardest, which took detailed routing on this kit to under
# half the time of a flat adjustment. Metal1 is kept for short hops between the rails.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global route
# Overflow stops the stage here, before detailed routing spends hours on it.
global_route -guide_file $build_dir/5_route.guide -congestion_report_file $build_dir/5_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes
# Wires now read longer than the placer's estimate, and a detour can leave a weak driver on a long net. The cells that
# repair changes are placed and routed again incrementally.
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} { repair_design }
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Detailed routing is most of the stage, so it starts only with setup met to within 0.1 ns.
if {[worst_slack -max] < -0.1} { flow_fail "setup misses by [format %.3f [expr {-[worst_slack -max]}]] ns at global route" }

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# Detailed route
detailed_route -output_drc $build_dir/5_route.drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/5_route.drc.rpt]} {
    set file [open $build_dir/5_route.drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "route: $markers router violations"
set antenna_violations [check_antennas -report_file $build_dir/5_route.antenna.rpt]
if {$antenna_violations > 0} { puts "route: $antenna_violations antenna violations left, see $build_dir/5_route.antenna.rpt" }

# Fill
# Plain fill cells only: decap cells break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage 5_route
