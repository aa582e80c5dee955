# Checks that stop a stage

# Record every pattern of an SDC query that matches nothing, even where other patterns of the same query match.
proc watch_queries {} {
    set ::unmatched_queries {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::watched_$query] ne ""} continue
        rename ::$query ::watched_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::watched_QUERY {*}$args]]
            if {[llength $args] && [lsearch -exact $args -of_objects] < 0 && [lsearch -exact $args -quiet] < 0} {
                set options [lrange $args 0 end-1]
                foreach pattern [lindex $args end] {
                    if {![llength [uplevel 1 [list ::watched_QUERY {*}$options $pattern]]]} {
                        lappend ::unmatched_queries "QUERY $pattern"
                    }
                }
            }
            return $found
        }]
    }
}

proc read_constraints {files} {
    watch_queries
    foreach file $files { read_sdc $file }
    if {[llength $::unmatched_queries]} {
        foreach query $::unmatched_queries { puts "  matches nothing: $query" }
        flow_fail "[llength $::unmatched_queries] constraint queries match nothing"
    }
}

proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
    set lines [split [string trim [read [set file [open $report]]]] "\n"]
    close $file
    if {[llength [lsearch -all -inline -regexp $lines {\S}]]} {
        puts [join [lrange $lines 0 20] "\n"]
        flow_fail "check_setup reports unconstrained or unclocked pins, see $report"
    }
}

# RAMs: placed and fixed, inside the core, on the manufacturing grid, R0 or MX, overlapping nothing
proc check_macros {} {
    set core [[block] getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [macros] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { flow_fail "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MX}} { flow_fail "$name lies [$inst getOrient], not R0 or MX" }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            flow_fail "$name leaves the core"
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} { flow_fail "$name is off the manufacturing grid" }
        if {[notch_overlaps $x0 $y0 $x1 $y1]} { flow_fail "$name lies in the notch" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { flow_fail "$name overlaps $other" }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $boxes] / 5 != $::macro_count} {
        flow_fail "found [expr {[llength $boxes] / 5}] RAMs, expected $::macro_count"
    }
}

# Every supply pin on VDD or VSS, and each net of the grid in one piece
proc check_supplies {stage} {
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} { flow_fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {[$net getName] ne $want} {
                flow_fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $want"
            }
        }
    }
    foreach net {VDD VSS} {
        set flags [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
        if {[catch {check_power_grid -net $net {*}$flags -error_file $::build_dir/$stage.$net.grid.rpt} message]} {
            flow_fail "supply $net is not connected: $message"
        }
    }
}
