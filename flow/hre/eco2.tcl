# ECO 2 on the routed 2.0 layout: spare cells wired into the clipped flag and the REVISION register, in metal alone

source flow/lib/env.tcl
source flow/lib/checks.tcl
source flow/hre/config.tcl

source flow/hre/scenes.tcl

set start [env_or ECO_START build/hre/7_eco.odb]
read_db $start
source $platform/setRC.tcl
define_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}

# Parasitics
# The layout is extracted with the kit's rules and read with capacitance at 112% for the slow corner and 88% for the
# fast one, as in the timing ECO of 2.0.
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

proc load_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $::build_dir/$name.nominal.spef
    set slow [scaled_spef $::build_dir/$name.nominal.spef slow 1.12]
    set fast [scaled_spef $::build_dir/$name.nominal.spef fast 0.88]
    foreach mode {func shift} {
        read_spef -corner slow_$mode $slow
        read_spef -corner fast_$mode $fast
    }
}

proc report_slack {when} {
    puts "eco2: $when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/8_eco2.electrical.$when.rpt
}

load_parasitics 8_eco2.start
report_slack before

# Cells as they stand
# No cell may be added, removed, moved or resized, so every one is recorded here and compared at the end.
set frozen [dict create]
foreach inst [[block] getInsts] {
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}


# Nets of the 2.0 layout and of the change
source [env_or ECO_CELLS eco/eco2_cells.tcl]

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

proc existing_net {reference} {
    lassign $reference name pin master
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { flow_fail "$name is not in the layout" }
    if {[[$inst getMaster] getName] ne $master} { flow_fail "$name is [[$inst getMaster] getName], not $master" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { flow_fail "$name/$pin drives no net" }
    return $net
}

proc change_net {reference} {
    if {[llength $reference] == 3} { return [existing_net $reference] }
    set net [[block] findNet $reference]
    if {$net eq "NULL"} { set net [odb::dbNet_create [block] $reference] }
    return $net
}

# Spares
# A spare is named spare_<region>_<group>_<kind>_<index>; its inputs hang on tie cells of its own group.
set spares [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> region group kind index]} {
        dict lappend spares $kind [$inst getName]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Cells of the 2.0 layout that a new cell joins: those on its nets of the 2.0 layout, else those of the new cells
# next to it
proc joined_cells {name} {
    set found {}
    dict for {pin reference} [dict get $::pins_of $name] {
        if {[llength $reference] == 3} {
            lappend found [[block] findInst [lindex $reference 0]]
        } else {
            foreach {register target} $::eco_moves {
                if {$target eq $reference} { lappend found [[block] findInst [lindex $register 0]] }
            }
        }
    }
    return $found
}

proc neighbours {name} {
    set nets [lsearch -all -inline -not [dict values [dict get $::pins_of $name]] {* * *}]
    set found {}
    foreach {other kind pins near} $::eco_cells {
        if {$other eq $name} continue
        foreach reference [dict values $pins] {
            if {$reference in $nets} { lappend found $other; break }
        }
    }
    return $found
}

proc mean_place {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

set pins_of [dict create]
set kind_of [dict create]
foreach {name kind pins near} $eco_cells {
    dict set pins_of $name $pins
    dict set kind_of $name $kind
}

# Wiring
# Every input of a spare that is taken comes off its tie net, and every pin of the change is connected. The spare
# stage kept spares and their tie nets from the repairs, so that hold is lifted where the change cuts them.
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Trees of the 2.0 layout
# A net's root is found through its buffers and inverters, with the polarity that reaches the net.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc root_of {net} {
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterm [lindex [$net getBTerms] 0]
            if {$bterm eq ""} { return [list "" $inverted] }
            return [list [$bterm getName] $inverted]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list [$inst getName] $inverted] }
        if {[string match sg13g2_inv* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    expr {$count + [llength [$net getBTerms]]}
}

# The nearest net with room for one more load among those that a test accepts
proc nearest_net_with_room {nets place} {
    set best ""
    foreach net $nets {
        if {[load_count $net] >= 8} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set reach [distance [centre [$driver getInst]] $place]
        if {$best eq "" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    return $best
}

proc chain_next {net} {
    # The scan input that a register's output reaches, through the buffers of the shift path
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} { return $iterm }
        if {[is_repeater $inst] || [string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
            set out [lindex [lmap i [$inst getITerms] { if {[$i isOutputSignal]} { set i } else continue }] 0]
            if {$out ne "" && [$out getNet] ne "NULL"} {
                set found [chain_next [$out getNet]]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}

# rst_core_n's synchronizer drives the core resets through the scan-mode bypass mux.
proc core_reset_root {name} {
    set synchronizer [[block] findInst {u_rs_core.stage_q[1]$_DFF_PN0_}]
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || $inst eq $synchronizer} { return [expr {$inst ne "NULL"}] }
    if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} { return 0 }
    set driver [[[$inst findITerm A0] getNet] getFirstOutput]
    expr {$driver ne "NULL" && [$driver getInst] eq $synchronizer}
}

# Chains, from each scan input through the scan data pins: their lengths, and the links between registers
proc walk_chains {} {
    set links {}
    set chain_lengths {}
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getBTerms]] {
        if {![string match scan_in* [$bterm getName]]} continue
        set scd [chain_next [$bterm getNet]]
        set length 0
        set chain_links {}
        while {$scd ne ""} {
            incr length
            set inst [$scd getInst]
            set next [chain_next [[$inst findITerm Q] getNet]]
            if {$next ne ""} { lappend chain_links [list $inst [$next getInst] $next] }
            set scd $next
        }
        lappend chain_lengths $length
        lappend links [list [$bterm getName] $length $chain_links]
    }
    list $chain_lengths $links
}

# The change
# Spares that the change lists to avoid are passed over: the held wires leave no way into their pins.
set blocked [expr {[info exists eco_avoid] ? $eco_avoid : {}}]
# Each new cell takes the nearest unused spare of its kind to the cells that it joins, or to those that the change
# places it near.
set taken [dict create]
set spare_of [dict create]
set touched [dict create]
foreach {name kind pins near} $eco_cells {
    set joined [lmap other $near {
        set inst [[block] findInst $other]
        if {$inst eq "NULL"} { flow_fail "$other is not in the layout" }
        set inst
    }]
    if {![llength $joined]} { set joined [joined_cells $name] }
    if {![llength $joined]} {
        foreach other [neighbours $name] { lappend joined {*}[joined_cells $other] }
    }
    if {![llength $joined]} { flow_fail "$name joins no cell of the layout" }
    set anchor [mean_place $joined]
    set best ""
    foreach spare_name [dict get $spares $kind] {
        if {[dict exists $taken $spare_name] || $spare_name in $blocked} continue
        set spare [[block] findInst $spare_name]
        set reach [distance [centre $spare] $anchor]
        if {$best eq "" || $reach < $best_reach} {
            set best $spare
            set best_reach $reach
        }
    }
    if {$best eq ""} { flow_fail "no unused spare of kind $kind is left" }
    dict set taken [$best getName] $name
    dict set spare_of $name $best
    puts [format "eco2: %-10s %-6s %s, %.1f um from the cells it joins" $name $kind [$best getName] [to_um $best_reach]]
}

foreach {name kind pins near} $eco_cells {
    set spare [dict get $spare_of $name]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
        }
    }
    dict for {pin reference} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { flow_fail "[$spare getName] has no pin $pin" }
        rewire $iterm [change_net $reference]
    }
}

foreach {register net} $eco_moves {
    lassign $register name pin
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { flow_fail "register $name is not in the layout" }
    rewire [$inst findITerm $pin] [change_net $net]
}

# Clock, reset and scan of the new register
# Its clock is the free clk_core tree (the flag must clear in idle, while the region clocks are stopped), on the leaf
# of its chain neighbour where that has room. Its reset is rst_core_n's synchronized tree, and it joins a chain of
# the shortest length between two registers of the free clk_core tree.
set flop [dict get $spare_of clipped]
set flop_place [centre $flop]

lassign [walk_chains] chain_lengths links
set shortest [tcl::mathfunc::min {*}$chain_lengths]
puts "eco2: chain lengths $chain_lengths"

set free_clock {^clknet_leaf_\d+_clk_core_root$}
set best ""
foreach chain $links {
    lassign $chain port length chain_links
    if {$length != $shortest} continue
    foreach link $chain_links {
        lassign $link before after scd
        set leaf [[$before findITerm CLK] getNet]
        set after_leaf [[$after findITerm CLK] getNet]
        if {![regexp $free_clock [$leaf getName]] || ![regexp $free_clock [$after_leaf getName]]} continue
        if {[load_count $leaf] >= 8} continue
        set detour [expr {[distance [centre $before] $flop_place] + [distance $flop_place [centre $after]] \
            - [distance [centre $before] [centre $after]]}]
        if {$best eq "" || $detour < $best_detour} {
            set best [list $port $before $after $scd $leaf]
            set best_detour $detour
        }
    }
}
if {$best eq ""} { flow_fail "no chain link between free clk_core registers has a leaf with room" }
lassign $best chain_port before after after_scd leaf

rewire [$flop findITerm CLK] $leaf
set chain_net [$after_scd getNet]
rewire [$flop findITerm SCD] $chain_net
rewire $after_scd [[$flop findITerm Q] getNet]
puts [format "eco2: [$flop getName] on %s between %s and %s (%.1f um more chain), clock leaf %s" $chain_port \
    [$before getName] [$after getName] [to_um $best_detour] [$leaf getName]]

set reset_nets {}
set enable_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    set reset 0
    set enable 0
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "RESET_B"} { set reset 1 }
        if {$pin eq "SCE"} { set enable 1 }
    }
    if {!$reset && !$enable} continue
    lassign [root_of $net] root inverted
    if {$reset && !$inverted && [core_reset_root $root]} { lappend reset_nets $net }
    if {$enable && $root eq "scan_en" && !$inverted} { lappend enable_nets $net }
}
foreach {pin nets what} [list RESET_B $reset_nets "core reset" SCE $enable_nets "scan enable"] {
    set net [nearest_net_with_room $nets $flop_place]
    if {$net eq ""} { flow_fail "no $what net has room near [$flop getName]" }
    rewire [$flop findITerm $pin] $net
    puts "eco2: [$flop getName]/$pin on [$net getName] ($what, [load_count $net] loads)"
}

# Fanout
# Every net that the change loads stays within the kit's fanout limit of 8.
dict for {name net} $touched {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[load_count $net] > 8} { flow_fail "$name has [load_count $net] loads" }
}

# Cells unchanged
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name]} { flow_fail "$name is new" }
    lassign [dict get $frozen $name] master place orient status
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [list $master $place $orient]} {
        flow_fail "$name changed"
    }
}
if {[dict size $frozen] != [llength [[block] getInsts]]} { flow_fail "cells were removed" }

# Routing of the touched nets
# The router moves neighbours to make way, so every other net is held: its wire is set aside, its shapes stand in as
# special wire that the routers keep clear of, and it gets its own wire back after the route. Every cell is held in
# place while the router runs.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set stand_in [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $stand_in $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $stand_in [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $stand_in]
}
puts "eco2: [llength $held] nets held"

foreach inst [[block] getInsts] { $inst setPlacementStatus LOCKED }
global_route
detailed_route -output_drc $build_dir/8_eco2.drc.rpt -verbose 1
set antennas [check_antennas]

foreach item $held {
    lassign $item net wire stand_in
    odb::dbSWire_destroy $stand_in
    $net clearSpecial
    $wire attach $net
}
dict for {name state} $frozen {
    [[block] findInst $name] setPlacementStatus [lindex $state 3]
}
global_connect
check_placement
check_supplies 8_eco2
file delete $build_dir/8_eco2.check.rpt
drt::check_drc -output_file $build_dir/8_eco2.check.rpt
if {![file exists $build_dir/8_eco2.check.rpt]} { flow_fail "the router wrote no check report" }
set file [open $build_dir/8_eco2.check.rpt]
set report [read $file]
set markers [regexp -all -line {^\s*violation type} $report]
set marker_boxes [lmap {all x0 y0 x1 y1} [regexp -all -inline \
    {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}]
set marker_reach [to_dbu 5]
close $file
puts "eco2: $markers routing violations with every net in place"

if {$markers > 0} {
    set near_markers {}
    foreach marker_box $marker_boxes {
        lassign $marker_box x0 y0 x1 y1
        foreach {name spare} $spare_of {
            set box [$spare getBBox]
            if {[$box xMax] + $marker_reach >= $x0 && [$box xMin] - $marker_reach <= $x1 &&
                [$box yMax] + $marker_reach >= $y0 && [$box yMin] - $marker_reach <= $y1} {
                lappend near_markers [$spare getName]
            }
        }
    }
    flow_fail "the routed change leaves $markers violations, next to [lsort -unique $near_markers]"
}

# Record of the change
lassign [walk_chains] chain_lengths links
set file [open $build_dir/scan_chains.txt w]
foreach length $chain_lengths index [lsort -integer [lmap chain $links { lindex [split [lindex $chain 0] {[]}] 1 }]] {
    puts $file "chain $index length $length"
}
close $file
puts "eco2: chain lengths after the change $chain_lengths"
if {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 2} {
    flow_fail "the chains differ by more than two flops"
}
set file [open $build_dir/spares_used.txt w]
foreach {name kind pins near} $eco_cells { puts $file [[dict get $spare_of $name] getName] }
close $file
set file [open $build_dir/8_eco2.changes.txt w]
foreach {name kind pins near} $eco_cells {
    set spare [dict get $spare_of $name]
    set connections {}
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend connections "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $file "$name [$spare getName] [[$spare getMaster] getName] [join $connections { }]"
}
puts $file "rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $file "  $name" }
close $file
puts "eco2: [llength [dict keys $spare_of]] spares taken, [dict size $touched] nets routed again, $antennas antenna\
    violations"
if {$antennas > 0} { flow_fail "$antennas antenna violations on the routed change" }

load_parasitics 8_eco2
report_slack after
set new_nets [get_nets eco2_*]
report_checks -through $new_nets -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
    > $build_dir/8_eco2.paths.rpt
report_checks -through $new_nets -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
    >> $build_dir/8_eco2.paths.rpt
report_checks -through $new_nets -path_delay max -group_path_count 20 -format end -digits 3 >> $build_dir/8_eco2.paths.rpt
report_checks -through $new_nets -path_delay min -group_path_count 20 -format end -digits 3 >> $build_dir/8_eco2.paths.rpt

save_stage 8_eco2
