# Timing ECO on the routed layout: the last setup, hold and slew misses, repaired in place

source flow/lib/env.tcl
source flow/lib/checks.tcl
source flow/lib/shapes.tcl
source flow/hre/config.tcl

source flow/hre/scenes.tcl

read_db $build_dir/6_final.odb
source $platform/setRC.tcl
define_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
set_dont_use $dont_use

# Parasitics
# Sign-off's SPEF of each corner where given. Otherwise the layout is extracted with the kit's rules and read with
# capacitance at 112% for the slow corner and 88% for the fast one, the spread that sign-off applies.
proc scaled_spef {path corner scale} {
    set file [open $path]
    set text [read $file]
    close $file
    set scaled [file rootname $path].$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    return $scaled
}

proc load_parasitics {} {
    set slow [env_or ECO_SPEF_SLOW ""]
    set fast [env_or ECO_SPEF_FAST ""]
    if {$slow eq "" || $fast eq ""} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        write_spef $::build_dir/7_eco.nominal.spef
        set slow [scaled_spef $::build_dir/7_eco.nominal.spef slow 1.12]
        set fast [scaled_spef $::build_dir/7_eco.nominal.spef fast 0.88]
    }
    foreach mode {func shift} {
        read_spef -corner slow_$mode $slow
        read_spef -corner fast_$mode $fast
    }
}

proc report_misses {when} {
    puts "eco: $when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators > $::build_dir/7_eco.electrical.$when.rpt
}

load_parasitics
report_misses before

# Cells as they stand
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} { repair_design }
repair_timing -setup -skip_cell_moves
# Hold into the RAMs keeps the margin of the tree stage.
repair_timing -hold -hold_margin 0.1 -skip_cell_moves

# Placement of the new and resized cells
# Legal cells stay where they are unless a new one needs the room, and every cell that moved counts as changed.
detailed_placement
check_placement
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}

# Wires of the nets that the repair touched are routed again.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental

# Detailed route
# Long nets routed again can break the antenna rules anew, so repair and route until none are left.
detailed_route -output_drc $build_dir/7_eco.drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $build_dir/7_eco.drc.rpt -verbose 1
}

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies 7_eco

load_parasitics
report_misses after

save_stage 7_eco
write_verilog -include_pwr_gnd $build_dir/7_eco.pg.v
