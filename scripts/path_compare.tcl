# Worst setup paths into and out of the H3 and H5 coefficient RAMs, stage by stage, at the slow corner in func

foreach name {PATHS_LAYOUT PATHS_SDC PATHS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "path_compare: FAIL $name is not set"
        exit 1
    }
}
set layout $::env(PATHS_LAYOUT)
set report $::env(PATHS_REPORT)
if {![file exists $layout]} {
    puts "path_compare: FAIL no layout $layout"
    exit 1
}
set threads 4
if {[info exists ::env(PATHS_THREADS)] && $::env(PATHS_THREADS) ne ""} { set threads $::env(PATHS_THREADS) }
set_thread_count $threads

# Slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $rams { read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib }

if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach ram $rams { read_lef $kit/sg13g2_sram/lef/$ram.lef }
    read_def $layout
} else {
    read_db $layout
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Parasitics
# Extracted with the kit's rules and read with the capacitance at 112%, as the ECO stage takes the slow corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal [file rootname $report].nominal.spef
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT 1.12 PF" text]} {
    puts "path_compare: FAIL the extracted SPEF has no C_UNIT of 1 PF to scale"
    exit 1
}
set scaled [file rootname $report].slow.spef
set file [open $scaled w]
puts -nonewline $file $text
close $file
unset text
read_spef $scaled

proc ns {seconds} { expr {$seconds * 1e9} }

proc db_pin {pin} { sta::sta_to_db_pin $pin }

proc pin_xy {pin} {
    set iterm [db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}
}

proc fanout {pin} {
    set net [[db_pin $pin] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# Routed length of a wire, from its path points. OpenROAD's Tcl gives no plain number for dbWire getLength.
proc wire_length {wire} {
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set points [dict create]
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set last [dict get $points [$decoder getJunctionValue]]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                set xy [lrange [$decoder getPoint] 0 1]
            } else {
                set xy [lrange [$decoder getPoint_ext] 0 1]
            }
            if {[llength $last]} {
                incr total [expr {abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
            }
            set last $xy
        }
        if {[llength $last]} { dict set points [$decoder getJunctionId] $last }
    }
    return $total
}

proc is_buffer {master} { regexp {^sg13g2_(buf|inv|dlygate)} $master }

# One path
# Everything is read off the path end first, because a later property query can let OpenROAD free it. Only path
# properties that both OpenROAD and the layout tool give are used.
proc path_facts {path_end} {
    set start [get_property $path_end startpoint]
    set full [[$path_end path] pins]
    set points {}
    foreach point [get_property $path_end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival] [$point edge]]
    }
    dict create start $start end [get_property $path_end endpoint] \
        clock_pin [lindex $full [expr {[lsearch -exact $full $start] + 1}]] points $points \
        capture [ns [$path_end target_clk_delay]] arrival [ns [$path_end data_arrival_time]] \
        required [ns [$path_end data_required_time]] slack [ns [$path_end slack]] \
        period [get_property [get_property $path_end endpoint_clock] period]
}

# Each driver of the data path is a row: its cell delay from the input that the path takes (from the clock pin for
# the startpoint), the wire delay to the next cell, its fanout and its distance from the RAM pin of the path.
proc path_rows {facts ram_pin} {
    set launch_clock [get_property [dict get $facts clock_pin] arrival_max_rise]
    set ram_xy [pin_xy $ram_pin]
    set rows {}
    set previous $launch_clock
    foreach point [dict get $facts points] {
        lassign $point pin arrival edge
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {[sta::pin_direction $pin] eq "output"} {
            set master [[[[db_pin $pin] getInst] getMaster] getName]
            lappend rows [list [get_full_name $pin] $master $edge $step 0.0 [fanout $pin] \
                [distance [pin_xy $pin] $ram_xy]]
        } elseif {[llength $rows]} {
            lset rows end 4 [expr {[lindex $rows end 4] + $step}]
        }
    }
    list $launch_clock $rows
}

# The check is the period and the capture clock less the required time, that is setup and uncertainty less the
# common-path credit.
proc report_path {group path_end ram_side} {
    set facts [path_facts $path_end]
    dict with facts {}
    set ram_pin [expr {$ram_side eq "start" ? $start : $end}]
    lassign [path_rows $facts $ram_pin] launch_clock rows
    set check [expr {$period + $capture - $required}]

    set cell_sum 0.0
    set wire_sum 0.0
    set buffers 0
    set far 0.0
    foreach row $rows {
        lassign $row name master edge cell wire loads away
        set cell_sum [expr {$cell_sum + $cell}]
        set wire_sum [expr {$wire_sum + $wire}]
        if {[is_buffer $master]} { incr buffers }
        set far [expr {max($far, $away)}]
    }
    set other_pin [expr {$ram_side eq "start" ? $end : $start}]
    set reach [distance [pin_xy $other_pin] [pin_xy $ram_pin]]
    lappend ::summary [format "%-22s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %4d %4d %8.1f  %s" $group \
        $slack $launch_clock $capture $check [expr {$arrival - $launch_clock}] $cell_sum $wire_sum \
        [llength $rows] $buffers $reach [get_full_name $ram_pin]]

    lappend ::details "path $group"
    lappend ::details "  startpoint     [get_full_name $start]"
    lappend ::details "  endpoint       [get_full_name $end]"
    lappend ::details [format "  clock arrival  launch %.3f, capture %.3f, capture - launch %+.3f" \
        $launch_clock $capture [expr {$capture - $launch_clock}]]
    lappend ::details [format "  data           arrival %.3f, required %.3f, check %.3f, slack %.3f" \
        $arrival $required $check $slack]
    lappend ::details [format "  placement      %s to %s: %.1f um, farthest stage %.1f um from the RAM pin" \
        [get_full_name $start] [get_full_name $end] $reach $far]
    lappend ::details [format "  %-48s %-18s %4s %7s %7s %6s %8s" driver cell edge cell wire fanout ram_um]
    foreach row $rows {
        lassign $row name master edge cell wire loads away
        lappend ::details [format "  %-48s %-18s %4s %7.3f %7.3f %6d %8.1f" $name $master $edge $cell $wire \
            $loads $away]
    }
    lappend ::details [format "  %-48s %-18s %4s %7.3f %7.3f" total "" "" $cell_sum $wire_sum]
    lappend ::details ""
}

# A path that another clock than clk_core times counts as missing, since the constraints are then not func's.
proc worst_path {from to} {
    set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} { return "" }
    set path_end [lindex $ends 0]
    foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $path_end $side]
        if {$clock eq "NULL" || $clock eq "" || [get_property $clock name] ne "clk_core"} { return "" }
    }
    return $path_end
}

# Paths of each RAM
# Read address and enables into port B, read data from port B to its register, write address and enables into
# port A, and the clear flag of the canceller into the write data of port A.
set summary {}
set details {}
set missing {}
foreach region {h3 h5} {
    foreach ram {ie qe io qo} {
        set macro u_${region}.u_ram_${ram}.u_mem
        if {[$block findInst $macro] eq "NULL"} {
            lappend missing $macro
            continue
        }
        set groups [list \
            read_address {} [get_pins "$macro/B_ADDR* $macro/B_MEN $macro/B_REN"] end \
            read_data [get_pins $macro/B_DOUT*] {} start \
            write_address {} [get_pins "$macro/A_ADDR* $macro/A_MEN $macro/A_WEN"] end \
            clear [get_pins u_${region}.wr_zero*/CLK] [get_pins $macro/A_DIN*] end]
        foreach {kind from to side} $groups {
            set path_end [worst_path $from $to]
            if {$path_end eq ""} {
                lappend missing "$region $ram $kind"
                continue
            }
            report_path "$region.$ram.$kind" $path_end $side
        }
    }
}

# Clear flag fanout
# The flag of each canceller is followed through buffers and gates to the RAM pins that it reaches. Buffers before the
# first gate carry the flag itself, and those behind it are the hold strings of single RAM pins.
proc clear_fanout {region} {
    set flop ""
    foreach inst [$::block getInsts] {
        if {[string match u_${region}.wr_zero* [$inst getName]] && [[$inst getMaster] isSequential]} { set flop $inst }
    }
    if {$flop eq ""} { return [list "  no clear flag in $region"] }
    set q [$flop findITerm Q]
    lassign [$q getAvgXY] ok flop_x flop_y

    set queue [list [list [$q getNet] 0 0 flag]]
    set seen [dict create]
    set kinds [dict create]
    set wire [dict create flag 0 pin 0]
    set nets [dict create flag 0 pin 0]
    set reached [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net flag_depth pin_depth side
        dict incr nets $side
        dict incr wire $side [wire_length [$net getWire]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lassign [$iterm getAvgXY] ok x y
                set away [expr {double(abs($x - $flop_x) + abs($y - $flop_y)) / $::dbu}]
                dict lappend reached [$inst getName] [list [[$iterm getMTerm] getName] $flag_depth $pin_depth $away]
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[$master isSequential]} {
                dict incr kinds "$side: register"
                continue
            }
            set name [$master getName]
            if {[is_buffer $name]} {
                set prefix [regsub {_?[0-9]*$} [$inst getName] {}]
                dict incr kinds "$side: buffer $name ($prefix)"
                if {$side eq "flag"} {
                    set next [list [expr {$flag_depth + 1}] 0 flag]
                } else {
                    set next [list $flag_depth [expr {$pin_depth + 1}] pin]
                }
            } else {
                dict incr kinds "$side: gate $name"
                set next [list $flag_depth $pin_depth pin]
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] {*}$next] }
            }
        }
    }

    set lines {}
    lappend lines [format "  %s at (%.1f, %.1f) um" [$flop getName] [expr {double($flop_x) / $::dbu}] \
        [expr {double($flop_y) / $::dbu}]]
    foreach side {flag pin} {
        lappend lines [format "  %-4s nets %4d, routed wire %.1f um" $side [dict get $nets $side] \
            [expr {double([dict get $wire $side]) / $::dbu}]]
    }
    foreach kind [lsort [dict keys $kinds]] {
        lappend lines [format "  %6d  %s" [dict get $kinds $kind] $kind]
    }
    foreach macro [lsort [dict keys $reached]] {
        set pins [dict get $reached $macro]
        set flag_depths [lmap pin $pins {lindex $pin 1}]
        set pin_depths [lmap pin $pins {lindex $pin 2}]
        set aways [lmap pin $pins {lindex $pin 3}]
        set names [lsort -unique [lmap pin $pins {regsub {\[.*} [lindex $pin 0] {}}]]
        set depth [format "%d to %d flag buffers and %d to %d hold buffers deep" \
            [tcl::mathfunc::min {*}$flag_depths] [tcl::mathfunc::max {*}$flag_depths] \
            [tcl::mathfunc::min {*}$pin_depths] [tcl::mathfunc::max {*}$pin_depths]]
        set reach [format "%.1f to %.1f um from the flag" [tcl::mathfunc::min {*}$aways] [tcl::mathfunc::max {*}$aways]]
        lappend lines [format "  %-22s %3d pins (%s), %s, %s" $macro [llength $pins] [join $names " "] $depth $reach]
    }
    return $lines
}

# Read registers
# Each B_DOUT pin is followed through buffers to the register that takes it. A register beyond the far edge of its
# RAM, seen from the pin row, gets a wire routed around the RAM.
proc read_registers {macro} {
    set inst [$::block findInst $macro]
    set box [$inst getBBox]
    set bits {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match B_DOUT* $pin] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set net [$iterm getNet]
        set wire 0
        set buffers 0
        set register ""
        while {$net ne "NULL" && $register eq ""} {
            incr wire [wire_length [$net getWire]]
            set next NULL
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[$master isSequential]} {
                    set register $load
                    break
                }
                if {[is_buffer [$master getName]]} {
                    incr buffers
                    foreach out [[$load getInst] getITerms] {
                        if {[$out isOutputSignal]} { set next [$out getNet] }
                    }
                }
            }
            set net $next
        }
        if {$register eq ""} continue
        lassign [$register getAvgXY] ok x y
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set behind [expr {$y > [$box yMax]}]
        } else {
            set behind [expr {$y < [$box yMin]}]
        }
        lappend bits [list $pin [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $::dbu}] \
            [expr {double($wire) / $::dbu}] $buffers $behind]
    }
    return $bits
}

proc read_register_lines {} {
    set lines {}
    lappend lines [format "  %-22s %4s %6s %8s %6s %6s %8s %8s  %s" ram bits behind buffered median max wire_max \
        wire_sum longest]
    foreach region {h3 h5} {
        foreach ram {ie qe io qo} {
            set macro u_${region}.u_ram_${ram}.u_mem
            if {[$::block findInst $macro] eq "NULL"} continue
            set bits [read_registers $macro]
            if {![llength $bits]} {
                lappend lines "  $macro: no read registers found"
                continue
            }
            set distances [lsort -real [lmap bit $bits {lindex $bit 1}]]
            set wires [lmap bit $bits {lindex $bit 2}]
            set behind 0
            set buffered 0
            set wire_sum 0.0
            foreach bit $bits {
                incr behind [lindex $bit 4]
                if {[lindex $bit 3] > 0} { incr buffered }
                set wire_sum [expr {$wire_sum + [lindex $bit 2]}]
            }
            set longest [lindex [lsort -real -decreasing -index 2 [lsort -index 0 $bits]] 0]
            lappend lines [format "  %-22s %4d %6d %8d %6.1f %6.1f %8.1f %8.1f  %s" $macro [llength $bits] $behind \
                $buffered [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] \
                [tcl::mathfunc::max {*}$wires] $wire_sum [lindex $longest 0]]
        }
    }
    return $lines
}

# RAM clocks and places
proc ram_lines {} {
    set lines {}
    foreach region {h3 h5} {
        foreach ram {ie qe io qo} {
            set inst [$::block findInst u_${region}.u_ram_${ram}.u_mem]
            if {$inst eq "NULL"} continue
            set box [$inst getBBox]
            set clocks {}
            foreach port {A_CLK B_CLK} {
                lappend clocks [get_property [get_pins [$inst getName]/$port] arrival_max_rise]
            }
            lappend lines [format "  %-22s %-3s (%7.1f, %7.1f) to (%7.1f, %7.1f) um, A_CLK %.3f ns, B_CLK %.3f ns" \
                [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $::dbu}] \
                [expr {double([$box yMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}] \
                [expr {double([$box yMax]) / $::dbu}] {*}$clocks]
        }
    }
    return $lines
}

# Report
set file [open $report w]
puts $file "Setup paths of the H3 and H5 coefficient RAMs, slow corner, func, extracted parasitics at 112% capacitance"
puts $file "Layout: [file tail $layout], constraints: [file tail $::env(PATHS_SDC)]"
puts $file ""
puts $file "RAMs"
foreach line [ram_lines] { puts $file $line }
puts $file ""
puts $file "Worst path of each group (ns, um)"
puts $file [format "%-22s %7s %7s %7s %7s %7s %7s %7s %4s %4s %8s  %s" group slack launch capture check data cells \
    wires stg buf reach ram_pin]
foreach line $summary { puts $file $line }
foreach item $missing { puts $file "no path: $item" }
puts $file ""
puts $file "Read registers behind port B (um: register to pin, routed wire from pin to register)"
foreach line [read_register_lines] { puts $file $line }
puts $file ""
foreach region {h3 h5} {
    puts $file "Clear flag of $region"
    foreach line [clear_fanout $region] { puts $file $line }
    puts $file ""
}
foreach line $details { puts $file $line }
close $file
if {[llength $missing]} {
    puts "path_compare: FAIL no path for [join $missing {, }], see $report"
    exit 1
}
puts "path_compare: [llength $summary] paths of [file tail $layout] in $report"
