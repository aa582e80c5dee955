# Timing-driven global placement at the slow corner

source flow/hre/setup.tcl

read_db $build_dir/floorplan.odb
read_constraints [list $sdc_func]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained $build_dir/place.unconstrained.rpt

# Port buffers
buffer_ports
# scan_en and scan_mode are held by case analysis in both modes, which buffer_ports passes over.
foreach port {scan_en scan_mode} {
    insert_buffer -net [[[block] findBTerm $port] getNet] -buffer_cell sg13g2_buf_4 \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# H5 clear flag
# Held where the channel between the H5 RAM rows crosses the gap between its columns, so that every A_DIN pin of the
# block lies within about 800 um. Left free, the flag went to the east end of the block, 1.4 mm from the far pins.
set flags [lmap inst [[block] getInsts] {
    if {![string match u_h5.wr_zero* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set inst
}]
if {[llength $flags] != 1} { flow_fail "[llength $flags] registers match u_h5.wr_zero" }
set flag [lindex $flags 0]
set h5_boxes [lmap inst [macros] { if {![string match u_h5.* [$inst getName]]} continue; $inst getBBox }]
if {[llength $h5_boxes] != 4} { flow_fail "[llength $h5_boxes] RAMs in u_h5, not a 2 x 2 block" }
set halo [to_dbu $ram_halo]
set flag_region [odb::dbRegion_create [block] h5_clear_flag]
$flag_region setRegionType INCLUSIVE
odb::dbBox_create $flag_region \
    [expr {[tcl::mathfunc::min {*}[lmap box $h5_boxes { $box xMax }]] + $halo}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $h5_boxes { $box yMax }]] + $halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $h5_boxes { $box xMin }]] - $halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $h5_boxes { $box yMin }]] - $halo}]
$flag_region addInst $flag

# Placement
global_placement -timing_driven -density $place_density

# H5 clear tree
# Built here because the placer buffered the flag as one chain, and the clock stage's hold buffers for the near pins
# then sat at the head of the far pins' path. The gates are cut in halves across their longer side down to eights on
# leaf buffers, and the leaves into fours on branch buffers, so near and far pins hang on branches of their own. The
# buffers and inverter pairs that synthesis and the placer had put on the flag go.
set gates {}
set repeaters {}
set nets [list [list [output_net $flag] 0]]
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            lappend repeaters $inst
            lappend nets [list [output_net $inst] [expr {$inverted ^ ($kind eq "inv")}]]
        } elseif {$inverted} {
            flow_fail "[$inst getName] takes the H5 clear flag inverted"
        } elseif {$inst eq $flag} {
            $iterm disconnect
            $iterm connect [output_net $flag]
        } else {
            lassign [box_centre [$inst getBBox]] x y
            lappend gates [list $iterm $x $y]
        }
    }
}
if {[llength $gates] < 2} { flow_fail "the H5 clear flag drives [llength $gates] gates" }

# Groups of at most size items, each item {object x y}, cut at a multiple of size along the longer side
proc cut_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set items [lsort -integer -index $across $items]
    set cut [expr {$size * int(ceil([llength $items] / double($size) / 2))}]
    concat [cut_groups [lrange $items 0 [expr {$cut - 1}]] $size] [cut_groups [lrange $items $cut end] $size]
}

proc group_centre {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc clear_buffer {name cell x y input} {
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create [block] $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create [block] ${name}_x]
    [$buffer findITerm X] connect $output
    return $output
}

set leaves {}
foreach group [cut_groups $gates 8] { lappend leaves [list $group {*}[group_centre $group]] }
set branches [cut_groups $leaves 4]
if {[llength $branches] > 8} { flow_fail "the H5 clear tree needs [llength $branches] branches, over a root's fanout" }
lassign [box_centre [$flag getBBox]] flag_x flag_y
set root_net [clear_buffer h5_clear_root sg13g2_buf_8 $flag_x $flag_y [output_net $flag]]
set leaf_count 0
set branch_count 0
foreach branch $branches {
    # Branch buffers stay in the channel, level with the flag.
    set branch_x [lindex [group_centre $branch] 0]
    set branch_net [clear_buffer h5_clear_branch_$branch_count sg13g2_buf_8 $branch_x $flag_y $root_net]
    incr branch_count
    foreach leaf $branch {
        lassign $leaf group x y
        set leaf_net [clear_buffer h5_clear_leaf_$leaf_count sg13g2_buf_4 $x $y $branch_net]
        incr leaf_count
        foreach gate $group {
            set iterm [lindex $gate 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
    }
}
foreach repeater $repeaters {
    set net [output_net $repeater]
    odb::dbInst_destroy $repeater
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# Read registers at their pins
# Each read-data pin of a RAM (B_DOUT of the coefficient RAMs, A_DOUT of the delay line) is followed to its read
# register, which goes to the first row outside the halo beside the pin. Left to the placer, some registers went
# behind their RAM, and their read data took up to 2.3 mm of wire round it. The buffers and inverter pairs that the placer had put between then serve nothing and go. Only a
# chain that inverts or branches would move along with its register.
set row_ys [lsort -integer -unique [lmap row [[block] getRows] { [$row getBBox] yMin }]]
set row_pitch [to_dbu $row_height]
set read_cells {}
set read_pairs {}
set read_moved 0
set read_removed 0
foreach ram [macros] {
    set data_pins [expr {[[$ram getMaster] findMTerm {B_DOUT[0]}] ne "NULL" ? "B_DOUT*" : "A_DOUT*"}]
    set box [$ram getBBox]
    set below [lindex $row_ys [lsearch -integer -bisect $row_ys [expr {[$box yMin] - $halo - $row_pitch}]]]
    set above [lindex $row_ys [expr {[lsearch -integer -bisect $row_ys [expr {[$box yMax] + $halo - 1}]] + 1}]]
    foreach iterm [$ram getITerms] {
        if {![string match $data_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![llength [lsearch -all -inline -not [lmap load [$net getITerms] {$load isInputSignal}] 0]]} continue
        set chain {}
        set inverted 0
        set branched 0
        set register NULL
        while {$register eq "NULL"} {
            set next NULL
            set loads 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                set cell [$load getInst]
                if {[[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                    set register $cell
                } elseif {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
                    set next $cell
                }
            }
            if {$loads > 1} { set branched 1 }
            if {$register ne "NULL"} break
            if {$next eq "NULL"} {
                flow_fail "[$ram getName]/[[$iterm getMTerm] getName] reaches no read register through buffers"
            }
            lappend chain $next
            if {[string match sg13g2_inv_* [[$next getMaster] getName]]} { set inverted [expr {!$inverted}] }
            set net [output_net $next]
        }
        if {[llength $chain] && !$inverted && !$branched} {
            set input [$register findITerm D]
            $input disconnect
            $input connect [$iterm getNet]
            foreach cell $chain {
                set net [output_net $cell]
                odb::dbInst_destroy $cell
                if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
            }
            incr read_removed [llength $chain]
            set chain {}
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set y [expr {$pin_y < [lindex [box_centre $box] 1] ? $below : $above}]
        foreach cell [concat $chain $register] {
            $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
            $cell setPlacementStatus PLACED
        }
        lappend read_cells {*}$chain $register
        lappend read_pairs $iterm $register
        incr read_moved [llength $chain]
    }
}
if {![llength $read_pairs]} { flow_fail "no read register found behind a RAM's data pin" }

# Scan chains
source flow/hre/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Read registers held
# FIRM keeps later legalization and repair from moving them off their pins.
foreach cell $read_cells { $cell setPlacementStatus FIRM }

# Placement figures
set worst 0
foreach {iterm register} $read_pairs {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    lassign [[$register findITerm D] getAvgXY] ok x y
    set worst [expr {max($worst, abs($x - $pin_x) + abs($y - $pin_y))}]
}
puts [format "place: %d read registers put beside their RAM data pins and held, %d buffers between removed and %d moved\
    with them, worst register %.1f um from its pin" [expr {[llength $read_pairs] / 2}] $read_removed $read_moved \
    [to_um $worst]]
lassign [box_centre [$flag getBBox]] flag_x flag_y
set farthest 0
foreach gate $gates {
    foreach iterm [[output_net [[lindex $gate 0] getInst]] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] ok x y
        set farthest [expr {max($farthest, abs($x - $flag_x) + abs($y - $flag_y))}]
    }
}
puts [format "place: H5 clear flag at (%.1f, %.1f) um, %d gates on %d leaves and %d branches, farthest RAM pin\
    %.0f um" [to_um $flag_x] [to_um $flag_y] [llength $gates] $leaf_count $branch_count [to_um $farthest]]

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build_dir/place.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build_dir/place.hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place.electrical.rpt

global_connect
check_macros
check_supplies place
save_stage place
