# Timing ECO on the routed layout: the last setup, hold and slew misses, repaired in place

source flow/lib/env.tcl
source flow/lib/checks.tcl
source flow/lib/shapes.tcl
source flow/lib/eco.tcl
source flow/hre/config.tcl

source flow/hre/scenes.tcl

read_db $build_dir/6_final.odb
source $platform/setRC.tcl
define_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
set_dont_use $dont_use

load_parasitics 7_eco
report_misses 7_eco before
set before [cell_snapshot]

# Repair
remove_fillers
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} { repair_design }
repair_timing -setup -skip_cell_moves
# Hold into the RAMs keeps the margin of the tree stage.
repair_timing -hold -hold_margin 0.1 -skip_cell_moves

# Legal cells stay where they are unless a new one needs the room, and every cell that moved counts as changed.
reroute_changed 7_eco $before

load_parasitics 7_eco
report_misses 7_eco after

save_stage 7_eco
write_verilog -include_pwr_gnd $build_dir/7_eco.pg.v
