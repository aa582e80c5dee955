# ECO 1 on the routed 1.0 layout: new and changed registers with their cones

source flow/lib/env.tcl
source flow/lib/checks.tcl
source flow/lib/shapes.tcl
source flow/hre/config.tcl

source flow/hre/scenes.tcl

set start [env_or ECO_START build/hre/7_eco.odb]
read_db $start
source $platform/setRC.tcl
define_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
set_dont_use $dont_use

# Parasitics of the frozen layout
# The routed layout is extracted with the kit's rules, read with capacitance at 112% for the slow corner and 88%
# for the fast one, as in the timing ECO of 1.0. New nets have none until they are routed.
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
    puts "eco1: $when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/8_eco1.electrical.$when.rpt
}

load_parasitics 8_eco1.start
report_slack before

# Frozen cells
# Every cell but fill keeps its master, place and status. Fill makes room around the ECO's cells, which are the only
# ones that the placer may move, and fills what is left over after routing.
set frozen [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Cones
source [env_or ECO_EDITS build/eco1/edits.tcl]

set touched [dict create]
set added {}

proc layout_name {name} { string map {[ \\[ ] \\]} $name }

proc eco_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [[block] findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create [block] [layout_name $name]] }
        }
        register {
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} { flow_fail "register $name is not in the layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { flow_fail "$name/$pin drives no net" }
        }
        default { flow_fail "unknown net reference $reference" }
    }
    dict set ::touched [$net getName] $net
    return $net
}

proc eco_inst {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { flow_fail "no cell $master_name" }
    if {[[block] findInst $name] ne "NULL"} { flow_fail "$name is in the layout already" }
    set inst [odb::dbInst_create [block] $master [layout_name $name]]
    lappend ::added $inst
    return $inst
}

proc eco_connect {inst pins} {
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
        $iterm connect [eco_net $reference]
    }
}

# New registers first, so that the cones find their outputs
foreach register $eco_registers {
    lassign $register name master like pins
    set inst [eco_inst $name $master]
    set model [[block] findInst $like]
    if {$model eq "NULL"} { flow_fail "register $like is not in the layout" }
    dict set like_of [$inst getName] $model
    eco_connect $inst $pins
}
foreach cell $eco_cells {
    lassign $cell name master pins
    eco_connect [eco_inst $name $master] $pins
}

# Changed registers take their new cones. Gates that then drive nothing are the old cones, and go.
set removed {}
proc sweep {net} {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getBTermCount] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { return }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend ::removed [list [$inst getName] [$master getName]]
    dict unset ::touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set ::touched [$input getName] $input
        sweep $input
    }
}

foreach change $eco_changed {
    lassign $change name pins
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { flow_fail "register $name is not in the layout" }
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [eco_net $reference]
        if {$old ne "NULL"} { sweep $old }
    }
}
foreach net [dict values $touched] {
    if {[catch {$net getName}]} { flow_fail "a touched net was destroyed" }
}

# Clock and reset of the new registers
# They take the reset net of the frozen register that each is modelled on, and the clock from a new leaf buffer
# beside them, a copy of that register's own leaf buffer on the same parent net. The leaves near them are full at
# the kit's fanout limit of 8.
proc clock_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set leaf_buffers {}
set leaf_of [dict create]
foreach inst $added {
    if {![dict exists $like_of [$inst getName]]} continue
    set model [dict get $like_of [$inst getName]]
    set reset [[$model findITerm RESET_B] getNet]
    [$inst findITerm RESET_B] connect $reset
    dict set touched [$reset getName] $reset

    set model_leaf [[$model findITerm CLK] getNet]
    set model_buffer [[$model_leaf getFirstOutput] getInst]
    set key [$model_leaf getName]
    if {![dict exists $leaf_of $key] || [clock_sinks [lindex [dict get $leaf_of $key] 1]] >= 8} {
        set parent [[$model_buffer findITerm A] getNet]
        if {[clock_sinks $parent] >= 8} { flow_fail "parent net [$parent getName] of $key is full" }
        set index [llength $leaf_buffers]
        set buffer [odb::dbInst_create [block] [$model_buffer getMaster] clkbuf_eco1_${index}_$key]
        set leaf [odb::dbNet_create [block] clknet_eco1_${index}_$key]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        lappend added $buffer
        lappend leaf_buffers $buffer
        dict set leaf_of $key [list $buffer $leaf]
        dict set touched [$parent getName] $parent
        dict set touched [$leaf getName] $leaf
        puts "eco1: new leaf buffer [$buffer getName] ([[$model_buffer getMaster] getName]) on [$parent getName]"
    }
    [$inst findITerm CLK] connect [lindex [dict get $leaf_of $key] 1]
}

# Placement
# Each new cell starts at the mean of the frozen cells that it connects to, and then moves to the mean of all its
# neighbours, new ones included. Nets of more than 16 pins (resets) pull nobody. The placer then legalizes the new
# cells alone.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

proc move_to_mean {inst frozen_only} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
        if {$frozen_only && ![dict exists $::frozen [$other getName]]} continue
        lassign [$other getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count > 0} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
}

foreach inst $added { move_to_mean $inst 1 }
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added { move_to_mean $inst 0 }
}
foreach inst $added { $inst setPlacementStatus PLACED }

# Loads over the fanout limit
# Where the ECO's loads take a frozen net over the kit's fanout limit of 8, they move to the nearest net of the same
# signal's buffer tree that has room for them, or else to a new buffer on the nearest net that has room for one more.
# Where every net of the signal is full, the new buffer also takes the frozen gate input nearest to the ECO's loads.
proc loads {net} {
    expr {[clock_sinks $net] + [$net getBTermCount]}
}

proc is_buffer {inst} { string match sg13g2_buf* [[$inst getMaster] getName] }

proc signal_tree {net} {
    while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} { lappend tree $output }
            }
        }
    }
    return $tree
}

proc distance_to {net x y} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1e12 }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    expr {abs($driver_x - $x) + abs($driver_y - $y)}
}

set fanout_buffers 0
foreach net [dict values $touched] {
    if {[$net getSigType] eq "CLOCK" || [loads $net] <= 8} continue
    set ours {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
            lappend ours $iterm
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $ours] == 0} continue
    if {[llength $ours] > 8} { flow_fail "[llength $ours] new loads on [$net getName]" }
    set x [expr {$sum_x / [llength $ours]}]
    set y [expr {$sum_y / [llength $ours]}]

    set direct ""
    set spare ""
    foreach candidate [signal_tree $net] {
        set others [expr {[loads $candidate] - ($candidate eq $net ? [llength $ours] : 0)}]
        if {$others + [llength $ours] <= 8 && ($direct eq "" || [distance_to $candidate $x $y] < [distance_to $direct $x $y])} {
            set direct $candidate
        }
        if {$others < 8 && ($spare eq "" || [distance_to $candidate $x $y] < [distance_to $spare $x $y])} {
            set spare $candidate
        }
    }
    if {$direct ne ""} {
        set target $direct
        puts "eco1: [llength $ours] loads of [$net getName] moved to [$target getName] of the same signal"
    } elseif {$spare ne ""} {
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_2] eco1_fanout_$fanout_buffers]
        set target [odb::dbNet_create [block] eco1_fanout_net_$fanout_buffers]
        [$buffer findITerm A] connect $spare
        [$buffer findITerm X] connect $target
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        dict set touched [$spare getName] $spare
        incr fanout_buffers
        puts "eco1: [llength $ours] loads of [$net getName] moved to new buffer [$buffer getName] on [$spare getName]"
    } else {
        set nearest ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [lsearch -exact $ours $iterm] >= 0} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} { flow_fail "no net of the signal on [$net getName] has room" }
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_2] eco1_fanout_$fanout_buffers]
        set target [odb::dbNet_create [block] eco1_fanout_net_$fanout_buffers]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $target
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        incr fanout_buffers
        lappend ours $nearest
        puts "eco1: [llength $ours] loads of [$net getName] moved to new buffer [$buffer getName], [[$nearest getInst] getName]/[[$nearest getMTerm] getName] among them"
    }
    foreach iterm $ours {
        $iterm disconnect
        $iterm connect $target
    }
    dict set touched [$target getName] $target
}

# Fill within a margin of the given cells goes, to leave them free sites nearby.
proc clear_fill {insts margin} {
    set margin [to_dbu $margin]
    set boxes {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
    }
    set count 0
    foreach fill [[block] getInsts] {
        if {[[$fill getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$fill getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                odb::dbInst_destroy $fill
                incr count
                break
            }
        }
    }
    puts "eco1: $count fill cells cleared"
}

# Only the ECO's cells move: every other cell is locked while the placer legalizes them.
proc legalize {insts} {
    set moving [dict create]
    foreach inst $insts { dict set moving [$inst getName] 1 }
    set held {}
    foreach inst [[block] getInsts] {
        if {[dict exists $moving [$inst getName]]} continue
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach item $held {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
}

clear_fill $added 15
legalize $added
foreach buffer $leaf_buffers {
    set leaf [[$buffer findITerm X] getNet]
    lassign [$buffer getLocation] x y
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        puts "eco1: [[$iterm getInst] getName] [to_um [expr {abs($sink_x - $x) + abs($sink_y - $y)}]] um from [$buffer getName]"
    }
}

# Timing
# Repair runs only on a miss, and may buffer the ECO's nets and size its cells. Every frozen cell is held as it is.
dict for {name state} $frozen {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
report_slack placed
if {[sta::worst_slack -max] < 0} { repair_timing -setup -skip_cell_moves }
if {[sta::worst_slack -min] < 0} { repair_timing -hold -hold_margin 0.05 -skip_cell_moves }
set repaired {}
foreach inst [[block] getInsts] {
    if {![dict exists $frozen [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" && [lsearch -exact $added $inst] < 0} {
        lappend repaired $inst
    }
}
if {[llength $repaired]} {
    clear_fill $repaired 10
    legalize [concat $added $repaired]
}
dict for {name state} $frozen {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
}

# Every cell that is new or not as it was
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $frozen $name]} {
        lappend changed $inst
    } elseif {[lrange [dict get $frozen $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        flow_fail "frozen cell $name changed"
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}

# Routing of the touched nets
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set file [open $build_dir/8_eco1.changes.txt w]
puts $file "added [llength $changed]"
foreach inst $changed { puts $file "  [$inst getName] [[$inst getMaster] getName]" }
puts $file "removed [llength $removed]"
foreach item $removed { puts $file "  $item" }
puts $file "rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $file "  $name" }
close $file
puts "eco1: [llength $changed] cells added, [llength $removed] removed, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $build_dir/8_eco1.drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $build_dir/8_eco1.drc.rpt -verbose 1
}

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies 8_eco1

load_parasitics 8_eco1
report_slack after

save_stage 8_eco1
write_verilog -include_pwr_gnd $build_dir/8_eco1.pg.v
