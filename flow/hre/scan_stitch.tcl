# Scan chains stitched by location, after the first global placement

set chain_count 8
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc is_port {object} { string match "*dbBTerm*" $object }

proc is_buffer {master} { string match sg13g2_buf_* [$master getName] }

proc is_buffer_or_inverter {master} {
    expr {[is_buffer $master] || [string match sg13g2_inv_* [$master getName]]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc make_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [block] $name] }
    return $net
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The tree that a clock pin hangs on: the regional clock gate, clock mux or port that its net leads back to through
# buffers, inverters and the fine gates of register groups, which stand at the leaves of their region's tree.
proc clock_tree_of {inst} {
    set net [pin_net $inst CLK]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "net:[$net getName]" }
        if {[is_port $driver]} { return "port:[$driver getName]" }
        set source [$driver getInst]
        if {[is_buffer_or_inverter [$source getMaster]]} {
            set net [pin_net $source A]
        } elseif {[[$source getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_cg_* [$source getName]]} {
            set net [pin_net $source CLK]
        } else {
            return [$source getName]
        }
    }
    return none
}

# The clock port that a clock pin leads back to in func, through buffers, inverters, clock gates and the functional
# input of the clock muxes
proc clock_port_of {inst} {
    set net [pin_net $inst CLK]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} return
        if {[is_port $driver]} { return [$driver getName] }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[is_buffer_or_inverter $master]} {
            set net [pin_net $source A]
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set net [pin_net $source CLK]
        } elseif {[$master findMTerm A0] ne "NULL" && [$master findMTerm S] ne "NULL"} {
            set net [pin_net $source A0]
        } else {
            return
        }
    }
}

# A first stage of a synchronizer is a stage_q flop whose D does not come from another stage_q flop.
proc is_first_stage {inst} {
    if {![string match "*stage_q*" [$inst getName]]} { return 0 }
    set driver [net_driver [pin_net $inst D]]
    expr {$driver eq "NULL" || [is_port $driver] || ![string match "*stage_q*" [[$driver getInst] getName]]}
}

# Scan flops and their trees
set scan_flops {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} { lappend scan_flops $inst }
}
if {[llength $scan_flops] < $chain_count} { flow_fail "scan stitch: only [llength $scan_flops] scan flops" }
set tree [dict create]
foreach inst $scan_flops { dict set tree [$inst getName] [clock_tree_of $inst] }

# Scan enable, where the swap left one open
set scan_enable [[[block] findBTerm scan_en] getNet]
set enables_connected 0
foreach inst $scan_flops {
    if {[pin_net $inst SCE] eq "NULL"} {
        reconnect $inst SCE $scan_enable
        incr enables_connected
    }
}

# Units of the chains
# A synchronizer's first stage is followed straight by its second, so the possibly metastable bit reaches no other
# flop and no chain ends on it.
set is_scan_flop [dict create]
foreach inst $scan_flops { dict set is_scan_flop [$inst getName] 1 }
set paired [dict create]
set units {}
foreach inst $scan_flops {
    if {![is_first_stage $inst]} continue
    set second NULL
    foreach iterm [[pin_net $inst Q] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match "*stage_q*" [$load getName]]
            && [dict exists $is_scan_flop [$load getName]]} {
            set second $load
        }
    }
    if {$second eq "NULL"} { flow_fail "scan stitch: no second stage behind [$inst getName]" }
    dict set paired [$inst getName] 1
    dict set paired [$second getName] 1
    lappend units [list [list $inst $second] [dict get $tree [$inst getName]] {*}[centre $inst]]
}
set sync_pairs [llength $units]
foreach inst $scan_flops {
    if {[dict exists $paired [$inst getName]]} continue
    lappend units [list [list $inst] [dict get $tree [$inst getName]] {*}[centre $inst]]
}

# Order of the trees
# The walk starts at the far end of the L and goes on to the nearest tree left each time, so a chain changes tree,
# and needs a lockup latch, only where two trees meet.
set points [dict create]
foreach unit $units {
    lassign $unit flops name x y
    dict lappend points $name [list $x $y]
}
set centres [dict create]
dict for {name list} $points {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $list {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set centres $name [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
}
set left [dict keys $centres]
set start [lindex $left 0]
foreach name $left {
    lassign [dict get $centres $name] x y
    lassign [dict get $centres $start] start_x start_y
    if {$x - $y < $start_x - $start_y} { set start $name }
}
set tree_order [list $start]
set left [lsearch -all -inline -not -exact $left $start]
while {[llength $left]} {
    lassign [dict get $centres [lindex $tree_order end]] from_x from_y
    set best [lindex $left 0]
    foreach name $left {
        lassign [dict get $centres $name] x y
        lassign [dict get $centres $best] best_x best_y
        if {abs($x - $from_x) + abs($y - $from_y) < abs($best_x - $from_x) + abs($best_y - $from_y)} { set best $name }
    }
    lappend tree_order $best
    set left [lsearch -all -inline -not -exact $left $best]
}

# Within a tree, bands 40 um high, taken alternately east and west
set band_height [to_dbu 40]
set ordered {}
foreach name $tree_order {
    set keyed {}
    foreach unit $units {
        lassign $unit flops tree_name x y
        if {$tree_name ne $name} continue
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
}

# Chain heads
# In func each scan_in keeps the demodulator's 3.4 ns budget, about 3 ns of the 150 MHz period, so every chain starts
# on the clk_core flop nearest its pin. A clk_adc FIFO word far from the pin missed that budget by 0.19 ns.
proc scan_in_centre {index} {
    set box [[[block] findBTerm "scan_in\[$index\]"] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set candidates {}
foreach unit $ordered {
    set flop [lindex $unit 0 0]
    if {[llength [lindex $unit 0]] == 1 && [clock_port_of $flop] eq "clk_core" && ![is_first_stage $flop]} {
        lappend candidates $unit
    }
}
set head_reach [to_dbu 300]
set heads {}
for {set i 0} {$i < $chain_count} {incr i} {
    lassign [scan_in_centre $i] pin_x pin_y
    set best ""
    foreach unit $candidates {
        lassign $unit flops name x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $unit
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $head_reach} {
        flow_fail "scan stitch: no clk_core flop within [to_um $head_reach] um of scan_in\[$i\]"
    }
    lappend heads $best
    set candidates [lsearch -all -inline -not -exact $candidates $best]
    set ordered [lsearch -all -inline -not -exact $ordered $best]
}

# Chains of equal length, behind their heads
set flop_total [llength $scan_flops]
set share [expr {double($flop_total - $chain_count) / $chain_count}]
set chains {}
set chain [list [lindex $heads 0]]
set count 0
foreach unit $ordered {
    lappend chain $unit
    incr count [llength [lindex $unit 0]]
    if {[llength $chains] < $chain_count - 1 && $count >= round(([llength $chains] + 1) * $share)} {
        lappend chains $chain
        set chain [list [lindex $heads [llength $chains]]]
    }
}
lappend chains $chain

# Ports
# A chain starts behind the buffer of its scan_in pin. The RTL ties scan_out low through a buffer or a tie cell; the
# chain end takes over that buffer, or gets one of its own.
proc scan_in_net {index} {
    set bterm [[block] findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[is_buffer [[$iterm getInst] getMaster]]} { return [pin_net [$iterm getInst] X] }
    }
    set buffer [odb::dbInst_create [block] $::port_buffer_master scan_in_${index}_buffer]
    set out [make_net scan_in_${index}_buffered]
    reconnect $buffer A $net
    reconnect $buffer X $out
    set box [$bterm getBBox]
    place_at $buffer [$box xMin] [$box yMin]
    return $out
}

proc scan_out_buffer {index} {
    set bterm [[block] findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![is_port $driver] && [is_buffer [[$driver getInst] getMaster]]} {
        return [$driver getInst]
    }
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create [block] $::port_buffer_master scan_out_${index}_buffer]
    reconnect $buffer X $net
    set box [$bterm getBBox]
    place_at $buffer [$box xMin] [$box yMin]
    return $buffer
}

# The clock net that a flop's clock pin hangs on, ahead of any fine gate of a register group. Shift holds every gate
# open, so a lockup latch there takes the launching flop's clock, and the fine gates keep their clusters of flops.
proc tree_clock_net {inst} {
    set net [pin_net $inst CLK]
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![is_port $driver]} {
        set source [$driver getInst]
        if {[[$source getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_cg_* [$source getName]]} {
            return [pin_net $source CLK]
        }
    }
    return $net
}

# Stitch
# A lockup latch is open while the launching clock is low, so the next tree takes the shifted bit half a period
# later. It sits by the launching flop, on whose tree it hangs, and its reset is tied off.
set lockups 0
set report {}
for {set i 0} {$i < $chain_count} {incr i} {
    set previous_net [scan_in_net $i]
    set previous_tree ""
    set previous_flop NULL
    set flops 0
    set chain_lockups 0
    foreach unit [lindex $chains $i] {
        lassign $unit members name
        foreach flop $members {
            if {$previous_tree ne "" && $name ne $previous_tree} {
                set prefix scan_lockup_${i}_$chain_lockups
                set latch [odb::dbInst_create [block] $lockup_master $prefix]
                set tie [odb::dbInst_create [block] $tie_master ${prefix}_tie]
                set reset_net [make_net ${prefix}_reset_b]
                set latch_net [make_net ${prefix}_q]
                reconnect $tie L_HI $reset_net
                reconnect $latch RESET_B $reset_net
                reconnect $latch D $previous_net
                reconnect $latch GATE_N [tree_clock_net $previous_flop]
                reconnect $latch Q $latch_net
                lassign [centre $previous_flop] x y
                place_at $latch $x $y
                place_at $tie $x $y
                set previous_net $latch_net
                incr chain_lockups
            }
            reconnect $flop SCD $previous_net
            set q_net [pin_net $flop Q]
            if {$q_net eq "NULL"} {
                set q_net [make_net [$flop getName]_scan_q]
                reconnect $flop Q $q_net
            }
            set previous_net $q_net
            set previous_tree $name
            set previous_flop $flop
            incr flops
        }
    }
    reconnect [scan_out_buffer $i] A $previous_net
    incr lockups $chain_lockups
    lappend report $i $flops $chain_lockups
}

# Tie cells left without loads
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# Checks
# Each chain is walked back from its scan_out pin through SCD pins, lockup latches and buffers to its scan_in pin,
# apart from the stitching above.
proc walk_chain {index} {
    set net [[[block] findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    set latches 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { flow_fail "scan stitch: chain $index is open at [$net getName]" }
        if {[is_port $driver]} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            lappend flops $inst
            set net [pin_net $inst SCD]
        } elseif {$master eq $::lockup_master} {
            incr latches
            set net [pin_net $inst D]
        } elseif {[is_buffer $master]} {
            set net [pin_net $inst A]
        } else {
            flow_fail "scan stitch: chain $index passes [$inst getName]"
        }
        if {$net eq "NULL"} { flow_fail "scan stitch: chain $index is open at [$inst getName]" }
        if {[llength $flops] > [llength $::scan_flops]} { flow_fail "scan stitch: chain $index loops" }
    }
    if {[$driver getName] ne "scan_in\[$index\]"} { flow_fail "scan stitch: chain $index starts at [$driver getName]" }
    return [list $flops $latches]
}

set lengths {}
set seen [dict create]
set listing [open $build_dir/scan_chains.txt w]
foreach {i flops chain_lockups} $report {
    lassign [walk_chain $i] walked latches
    if {[llength $walked] != $flops || $latches != $chain_lockups} {
        flow_fail "scan stitch: chain $i walks [llength $walked] flops and $latches latches, not $flops and $chain_lockups"
    }
    foreach flop $walked { dict incr seen [$flop getName] }
    set end [lindex $walked 0]
    if {[is_first_stage $end]} { flow_fail "scan stitch: chain $i ends on the synchronizer first stage [$end getName]" }
    set head [lindex $walked end]
    lassign [scan_in_centre $i] pin_x pin_y
    lassign [centre $head] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[clock_port_of $head] ne "clk_core" || $distance > $head_reach} {
        flow_fail "scan stitch: chain $i starts on [$head getName], [to_um $distance] um from scan_in\[$i\]"
    }
    puts [format "scan chain %d: %4d flops, %d lockup latches, starts on %s %.0f um from its pin, ends on %s" \
        $i $flops $chain_lockups [$head getName] [to_um $distance] [$end getName]]
    puts $listing "chain $i length $flops"
    lappend lengths $flops
}
close $listing
if {[dict size $seen] != $flop_total || [llength [lsearch -all -not [dict values $seen] 1]]} {
    flow_fail "scan stitch: the chains hold [dict size $seen] flops, some more than once, of $flop_total"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan stitch: $flop_total flops, $sync_pairs synchronizer pairs, [llength $tree_order] clock trees,\
    $lockups lockup latches, $enables_connected enables connected"
if {$longest > 1.1 * $shortest} {
    flow_fail "scan stitch: chains of $shortest to $longest flops are not balanced within 10%"
}
