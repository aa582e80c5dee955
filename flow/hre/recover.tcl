# Sizing recovery on the routed layout: cells on paths with slack to spare are sized down

source flow/lib/env.tcl
source flow/lib/checks.tcl
source flow/lib/shapes.tcl
source flow/lib/eco.tcl
source flow/hre/config.tcl

source flow/hre/scenes.tcl

read_db $build_dir/7_eco.odb
source $platform/setRC.tcl
define_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
set_dont_use $dont_use

load_parasitics 8_recover
report_misses 8_recover before
set before [cell_snapshot]

# Clock network held
# Sizing a tree cell would move arrivals that insertion, skew and the RAM leads were built to, so every cell that
# drives a clock net stays as it is.
set held 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set_dont_touch [get_cells [$inst getName]]
            incr held
            break
        }
    }
}
puts "8_recover: $held clock cells held"

# Recovery
# The layout is closed at 150 MHz. The margin keeps what the parasitics of this stage and sign-off's may differ by.
remove_fillers
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin -skip_cell_moves
# Hold into the RAMs keeps the margin of the tree stage.
repair_timing -hold -hold_margin 0.1 -skip_cell_moves
reroute_changed 8_recover $before

load_parasitics 8_recover
report_misses 8_recover after

save_stage 8_recover
write_verilog -include_pwr_gnd $build_dir/8_recover.pg.v
