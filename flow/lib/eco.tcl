# Changes on the routed layout: parasitics, and the wires of the cells that a change touched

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

proc load_parasitics {stage} {
    set slow [env_or ECO_SPEF_SLOW ""]
    set fast [env_or ECO_SPEF_FAST ""]
    if {$slow eq "" || $fast eq ""} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        write_spef $::build_dir/$stage.nominal.spef
        set slow [scaled_spef $::build_dir/$stage.nominal.spef slow 1.12]
        set fast [scaled_spef $::build_dir/$stage.nominal.spef fast 0.88]
    }
    foreach mode {func shift} {
        read_spef -corner slow_$mode $slow
        read_spef -corner fast_$mode $fast
    }
}

proc report_misses {stage when} {
    puts "$stage: $when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators > $::build_dir/$stage.electrical.$when.rpt
}

# Cells as they stand, by name: master and location
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# New, resized and moved cells are placed and their nets routed again. Long nets routed again can break the antenna
# rules anew, so repair and route until none are left. Fill goes back in last.
proc reroute_changed {stage before} {
    detailed_placement
    check_placement
    set changed {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }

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
    puts "$stage: [llength $changed] new, resized or moved cells, [dict size $touched] nets routed again"
    global_route -end_incremental

    detailed_route -output_drc $::build_dir/$stage.drc.rpt -verbose 1
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route -output_drc $::build_dir/$stage.drc.rpt -verbose 1
    }

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    check_supplies $stage
}
