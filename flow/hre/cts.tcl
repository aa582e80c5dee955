# Clock trunk, gate hub, branches and region trees of clk_core

source flow/lib/env.tcl
source flow/lib/checks.tcl
source flow/lib/shapes.tcl
source flow/hre/config.tcl

source flow/hre/scenes.tcl

# The tree is built in the functional mode alone. Shift joins for the repair behind it.
read_db $build_dir/spares.odb
source $platform/setRC.tcl
define_scenes func
read_mode_constraints func
set_dont_use $dont_use

set db [ord::get_db]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Fine gates of register groups, each standing at a leaf of a region tree in place of a leaf buffer
proc is_fine_gate {inst} {
    expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_cg_* [$inst getName]]}
}

proc find_one {pattern master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { flow_fail "[llength $found] instances of $master match $pattern" }
    return [lindex $found 0]
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

proc put {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc arrival {iterm} {
    get_property [get_pins [$iterm getName]] arrival_max_rise
}

# Sinks below a net, through the buffers of its tree and the fine gates at its leaves
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || ([is_fine_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend nets [output_net $inst]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Buffers along a path of points in database units: one at its start, one every pitch and one at its end. The chain
# is cut into the net: its driver feeds the first buffer, and the last buffer drives all that the net drove. The first
# buffer may be of another size.
proc buffer_chain {prefix master points pitch net {end_name ""} {first_master ""}} {
    set master [[ord::get_db] findMaster $master]
    set first_master [expr {$first_master eq "" ? $master : [[ord::get_db] findMaster $first_master]}]
    set places [list [lindex $points 0]]
    set carry 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        set step [expr {$pitch - $carry}]
        while {$step <= $length} {
            set f [expr {double($step) / max($length, 1)}]
            lappend places [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
            set step [expr {$step + $pitch}]
        }
        set carry [expr {$length - ($step - $pitch)}]
    }
    lassign [lindex $points end] end_x end_y
    lassign [lindex $places end] last_x last_y
    if {abs($end_x - $last_x) + abs($end_y - $last_y) > $pitch / 4} {
        lappend places [list $end_x $end_y]
    } elseif {[llength $places] > 1} {
        lset places end [list $end_x $end_y]
    }

    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set in $net
    set buffers {}
    foreach place $places {
        set index [llength $buffers]
        set cell [expr {$index == 0 ? $first_master : $master}]
        set buffer [odb::dbInst_create [block] $cell ${prefix}_$index]
        lassign $place x y
        put $buffer [expr {$x - [$cell getWidth] / 2}] $y
        [$buffer findITerm A] connect $in
        if {$index == [llength $places] - 1 && $end_name ne ""} {
            set in [new_net $end_name]
        } else {
            set in [new_net ${prefix}_${index}_x]
        }
        [$buffer findITerm X] connect $in
        lappend buffers $buffer
    }
    foreach load $loads {
        $load disconnect
        $load connect $in
    }
    return [list $buffers $in]
}

# Fine gates regrouped by place
# The gates of one register group share their clock, enable and test enable, so every flop of the group may hang on
# any of them. The slices of the RTL are bits of one word, which the placer spreads along the data path (70 um across
# at the median, 1 mm at worst), so the flops of each group are dealt out again by place: the group is cut in two
# along its longer side, with flops in proportion to gates, until each part has one gate, which then drives that
# part from its middle. Gates are added only below, where a cluster is too heavy for one.
proc clock_pins_behind {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend pins $iterm }
    }
    return $pins
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

proc deal {pins gates} {
    if {[llength $gates] == 1} {
        return [list [list [lindex $gates 0] $pins]]
    }
    set xs [lmap pin $pins {lindex [pin_place $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_place $pin] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_place $pin] $axis]}]]
    set first_gates [expr {[llength $gates] / 2}]
    set cut [expr {round(double([llength $pins]) * $first_gates / [llength $gates])}]
    set cut [expr {min($cut, 8 * $first_gates)}]
    set cut [expr {max($cut, [llength $pins] - 8 * ([llength $gates] - $first_gates))}]
    set first [lmap item [lrange $sorted 0 [expr {$cut - 1}]] {lindex $item 0}]
    set second [lmap item [lrange $sorted $cut end] {lindex $item 0}]
    concat [deal $first [lrange $gates 0 [expr {$first_gates - 1}]]] \
        [deal $second [lrange $gates $first_gates end]]
}

# A net's logical source: back through buffers and inverters to the first other driver, with the count of
# inversions on the way. Repair buffers an enable that drives many gates, so the gates of one group sit on
# several copies of it.
proc logical_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [pin_net [$driver getInst] A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [pin_net [$driver getInst] A]
            incr inversions
        } else {
            break
        }
    }
    if {$net eq "NULL"} { return NULL }
    return [list [$net getName] [expr {$inversions % 2}]]
}

# A few registers feed loads far apart, so that even their nearest flops lie hundreds of microns apart. Their flops are
# brought to the one of them nearest the middle of their part, which costs their data paths far less than the gate
# would lose driving that wire. That flop's place is one that the spare cells already cover, and the gate goes there too.
proc gather {gate pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [pin_place $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle_x [expr {$sum_x / [llength $pins]}]
    set middle_y [expr {$sum_y / [llength $pins]}]
    set anchor ""
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$anchor eq "" || $distance < $anchor_distance} {
            set anchor [list $x $y]
            set anchor_distance $distance
        }
    }
    foreach pin $pins { put [$pin getInst] {*}$anchor }
    put $gate {*}$anchor
}

proc fine_gates {} {
    lmap inst [[block] getInsts] {expr {[is_fine_gate $inst] ? $inst : [continue]}}
}

set fine_groups [dict create]
foreach inst [fine_gates] {
    set key [list [[pin_net $inst CLK] getName] [logical_source [pin_net $inst GATE]] \
        [logical_source [pin_net $inst SCE]]]
    dict lappend fine_groups $key $inst
}
set regrouped 0
set gathered 0
foreach {key members} $fine_groups {
    set pins {}
    foreach gate $members { lappend pins {*}[clock_pins_behind $gate] }
    if {[llength $pins] > 8 * [llength $members]} {
        flow_fail "fine gates of [lindex $key 1 0] drive over 8 flops each"
    }
    foreach part [deal $pins $members] {
        lassign $part gate part_pins
        set net [[$gate findITerm GCLK] getNet]
        set sum_x 0
        set sum_y 0
        foreach pin $part_pins {
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
                incr regrouped
            }
            lassign [pin_place $pin] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {![llength $part_pins]} continue
        put $gate [expr {$sum_x / [llength $part_pins]}] [expr {$sum_y / [llength $part_pins]}]

        set xs [lmap pin $part_pins {lindex [pin_place $pin] 0}]
        set ys [lmap pin $part_pins {lindex [pin_place $pin] 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > [to_dbu $fine_cluster_span]} {
            gather $gate $part_pins
            incr gathered
        }
    }
}
puts "cts: [dict size $fine_groups] groups of fine gates, $regrouped flops moved to another gate of their group,\
    $gathered clusters gathered at one of their flops"
detailed_placement

# Fine gate loads
# A gate of drive strength 1 meets the clock slew limit only on a short, light cluster, and four flop pins are half of
# what it may drive. A gate whose cluster loads it over the limit's share gets a copy, with the same clock, enable
# and test enable, and the two share its flops by place. The clocks are propagated first, since the estimate leaves
# the nets of an ideal clock without wires. Loads are taken at the slow corner, where the limit binds.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_cell_library [file rootname [file tail [lindex $slow_libs 0]]]
set pin_loads [dict create]
proc slow_load {gate} {
    global pin_loads
    set net [[$gate findITerm GCLK] getNet]
    set load [get_property [get_nets [$net getName]] wire_capacitance]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $pin_loads $key]} {
            dict set pin_loads $key [get_property [get_lib_pins $::slow_cell_library/$key] capacitance]
        }
        set load [expr {$load + [dict get $pin_loads $key]}]
    }
    return $load
}

set copies 0
foreach gate [fine_gates] {
    set pins [clock_pins_behind $gate]
    if {[llength $pins] < 2 || [slow_load $gate] <= $fine_gate_max_load} continue
    set copy [odb::dbInst_create [block] [$gate getMaster] [$gate getName]_split]
    foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [pin_net $gate $pin] }
    [$copy findITerm GCLK] connect [new_net [$gate getName]_split_clock]
    foreach part [deal $pins [list $gate $copy]] {
        lassign $part owner part_pins
        set net [[$owner findITerm GCLK] getNet]
        set sum_x 0
        set sum_y 0
        foreach pin $part_pins {
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
            }
            lassign [pin_place $pin] x y
            incr sum_x $x
            incr sum_y $y
        }
        put $owner [expr {$sum_x / [llength $part_pins]}] [expr {$sum_y / [llength $part_pins]}]
    }
    incr copies
}
detailed_placement
estimate_parasitics -placement
set loads [lsort -real -decreasing [lmap gate [fine_gates] {slow_load $gate}]]
set over [llength [lmap load $loads {expr {$load > $fine_gate_max_load ? 1 : [continue]}}]]
puts [format "cts: %d fine gates copied for their load, %d of %d still over %.1f fF, largest load %.1f fF" $copies \
    $over [llength $loads] [expr {$fine_gate_max_load * 1000}] [expr {[lindex $loads 0] * 1000}]]

# Landmarks
# The hub lies just beyond the notch's inner corner, and the trunk runs up the notch's east edge.
lassign [notch_box] notch_x0 notch_y0 notch_x notch_y
set hub_x [expr {$notch_x + [to_dbu 40]}]
set hub_y [expr {$notch_y + [to_dbu 30]}]
set trunk_x [expr {$notch_x + [to_dbu 15]}]

set mux [find_one u_cm_core* sg13g2_mux2_2]
set gates [dict create]
foreach region {fe h3 h5 out h3_upd h5_upd} {
    dict set gates $region [find_one u_cg_${region}?u_icg sg13g2_slgcp_1]
}

# Port buffer and clock mux at the clk_core pin
proc port_buffer {port} {
    foreach iterm [[$port getNet] getITerms] {
        if {[is_buffer [$iterm getInst]]} { return [$iterm getInst] }
    }
    return NULL
}

set port [[block] findBTerm clk_core]
set pin_x [[$port getBBox] xMin]
if {[port_buffer $port] eq "NULL"} {
    insert_buffer -net [$port getNet] -buffer_cell sg13g2_buf_8 \
        -buffer_name clk_core_port_buffer -net_name clk_core_buffered
}
set port_buffer [port_buffer $port]
put $port_buffer [expr {$pin_x - [to_dbu 3]}] [to_dbu 15]
put $mux [expr {$pin_x - [to_dbu 3]}] [to_dbu 25]

# Trunk
# sg13g2_buf_16 every 300 um, north along the notch's east edge to the hub, where the six gates take the clock.
set trunk_path [list [list $trunk_x [to_dbu 40]] [list $trunk_x $hub_y] [list $hub_x $hub_y]]
lassign [buffer_chain clk_core_trunk sg13g2_buf_16 $trunk_path [to_dbu 300] [pin_net $mux X] clk_core_hub] \
    trunk_buffers hub_net

# Gates and their enable flops at the hub
# The enable flop is found from the GATE pin, past any buffer that repair put in, and placed beside its gate so that
# the enable stays one short wire.
proc enable_flop {gate} {
    set net [pin_net $gate GATE]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return $inst }
        if {![is_buffer $inst]} break
        set net [pin_net $inst A]
    }
    flow_fail "the enable of [$gate getName] does not come from a flop"
}

set hub_cells {}
set slot 0
dict for {region gate} $gates {
    set x [expr {$hub_x + [to_dbu 12] * ($slot % 3)}]
    set y [expr {$hub_y + [to_dbu 4] + [to_dbu 15] * ($slot / 3)}]
    put $gate $x $y
    set flop [enable_flop $gate]
    put $flop $x [expr {$y + [to_dbu 7.56]}]
    set loads [expr {[llength [[pin_net $flop Q] getITerms]] - 1}]
    if {$loads > 2} { puts "cts: warning: enable flop [$flop getName] of [$gate getName] drives $loads pins" }
    lappend hub_cells $gate $flop
    incr slot
}

# Ungated sinks
# The sequencer, the ring's core side and the reset synchronizer hang on a branch of their own from the hub, so they
# are balanced against the gated regions like any other.
set ungated_root [odb::dbInst_create [block] [$db findMaster sg13g2_buf_8] clk_core_ungated_root]
set ungated_net [new_net clk_core_ungated]
foreach iterm [$hub_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ([[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![is_fine_gate $inst])} continue
    $iterm disconnect
    $iterm connect $ungated_net
}
[$ungated_root findITerm A] connect $hub_net
[$ungated_root findITerm X] connect $ungated_net
put $ungated_root [expr {$hub_x - [to_dbu 12]}] $hub_y
set branch_drivers [dict merge $gates [dict create core $ungated_root]]

# ADC and ring roots
# Each tree is built from a buffer beside its clock mux. Left to itself, the builder put the adc tree's root 200 um
# from the mux, and a sg13g2_mux2_2 reaches the clock slew limit at 40 fF.
set mux_buffers {}
foreach name {adc ring} {
    set tree_mux [find_one u_cm_${name}* sg13g2_mux2_2]
    set mux_net [pin_net $tree_mux X]
    set buffer [odb::dbInst_create [block] [$db findMaster sg13g2_buf_8] clk_${name}_mux_buffer]
    set out [new_net clk_${name}_root]
    foreach iterm [$mux_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $mux_net
    [$buffer findITerm X] connect $out
    lassign [$tree_mux getLocation] x y
    put $buffer [expr {$x + [[$tree_mux getMaster] getWidth]}] $y
    lappend mux_buffers $buffer
}

# Scan clock
# scan_clk enters on the south edge, and the ring's clock mux lies 1.2 mm north of it. A chain of sg13g2_buf_8 every
# 300 um runs from the port buffer to that mux, and the adc mux, half way, takes the clock from the chain buffer
# nearest to it. The core's mux stays on the port buffer beside it.
set scan_port_buffer [port_buffer [[block] findBTerm scan_clk]]
if {$scan_port_buffer eq "NULL"} { flow_fail "scan_clk has no port buffer" }
set scan_net [output_net $scan_port_buffer]
set ring_mux [find_one u_cm_ring* sg13g2_mux2_2]
set adc_mux [find_one u_cm_adc* sg13g2_mux2_2]
set aside {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $ring_mux} continue
    lappend aside $iterm
    $iterm disconnect
}
lassign [$scan_port_buffer getLocation] start_x start_y
lassign [[$ring_mux findITerm A1] getAvgXY] ok end_x end_y
set scan_path [list [list $start_x $start_y] [list $start_x $end_y] [list $end_x $end_y]]
set scan_chain [lindex [buffer_chain scan_clk_chain sg13g2_buf_8 $scan_path [to_dbu 300] $scan_net] 0]
foreach iterm $aside {
    if {[$iterm getInst] ne $adc_mux} {
        $iterm connect $scan_net
        continue
    }
    lassign [$iterm getAvgXY] ok x y
    set nearest ""
    foreach buffer $scan_chain {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    $iterm connect [output_net $nearest]
}

# Branches
# Each branch leaves the hub away from the notch, north first into the far leg and east first into the short leg, and
# ends amid its sinks, where the region tree takes over. A gate of drive strength 1 reaches the clock slew limit at
# about 21 fF, less than a sg13g2_buf_16 and 30 um of wire, so a gated branch starts with a sg13g2_buf_8 beside its
# gate, which still drives the 300 um to the next buffer well inside the limit.
set branch_buffers [dict create]
set pads [dict create]
set root_nets [dict create]
dict for {region driver} $branch_drivers {
    set net [output_net $driver]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { flow_fail "the $region clock has no sinks" }
    set root_x [expr {$sum_x / $count}]
    set root_y [expr {$sum_y / $count}]
    set start_x [[$driver getBBox] xMax]
    set start_y [[$driver getBBox] yMin]
    if {$root_x < $notch_x} {
        set path [list [list $start_x $start_y] [list $start_x $root_y] [list $root_x $root_y]]
    } else {
        set path [list [list $start_x $start_y] [list $root_x $start_y] [list $root_x $root_y]]
    }
    set first [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "sg13g2_buf_8" : ""}]
    lassign [buffer_chain clk_${region}_branch sg13g2_buf_16 $path [to_dbu 300] $net clk_${region}_root $first] \
        buffers root_net
    dict set branch_buffers $region $buffers
    dict set pads $region {}
    dict set root_nets $region $root_net
}

# Cells placed by hand are legalized, then held while the tree is built and timing repaired.
proc hand_built {} {
    set cells [concat $::port_buffer $::mux $::trunk_buffers $::ungated_root $::hub_cells $::mux_buffers \
        $::scan_chain]
    dict for {region buffers} $::branch_buffers { lappend cells {*}$buffers }
    return $cells
}

proc hold_hand_built {} {
    detailed_placement
    foreach inst [hand_built] { $inst setPlacementStatus FIRM }
}

hold_hand_built

# Pads
# A pad goes in at the head of a branch, right behind its gate, so the branch wire and the region tree stay as they
# are. sg13g2_buf_4 pads go in until the region is no longer early, and the last one is sized to land nearest, or
# taken out again where the region lands nearer without it.
proc add_pad {region master} {
    set first [lindex [dict get $::branch_buffers $region] 0]
    set input [$first findITerm A]
    set net [$input getNet]
    set index [llength [dict get $::pads $region]]
    set pad [odb::dbInst_create [block] [[ord::get_db] findMaster $master] clk_${region}_pad_$index]
    set out [new_net clk_${region}_pad_${index}_x]
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $out
    $input disconnect
    $input connect $out
    lassign [$first getLocation] x y
    put $pad $x $y
    dict set ::branch_buffers $region [linsert [dict get $::branch_buffers $region] 0 $pad]
    dict lappend ::pads $region $pad
    return $pad
}

proc remove_pad {region pad} {
    set buffers [dict get $::branch_buffers $region]
    set input [[lindex $buffers 1] findITerm A]
    set net [[$pad findITerm A] getNet]
    set out [[$pad findITerm X] getNet]
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out
    dict set ::branch_buffers $region [lrange $buffers 1 end]
    dict set ::pads $region [lrange [dict get $::pads $region] 0 end-1]
}

set tolerance 0.02
proc pad_region {region measure target} {
    global tolerance db
    while {[$measure $region] < $target - $tolerance && [llength [dict get $::pads $region]] < 40} {
        set early [expr {$target - [$measure $region]}]
        set pad [add_pad $region sg13g2_buf_4]
        estimate_parasitics -placement
        if {[$measure $region] > $target + $tolerance} {
            set best ""
            foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
                $pad swapMaster [$db findMaster $size]
                estimate_parasitics -placement
                set error [expr {abs([$measure $region] - $target)}]
                if {$best eq "" || $error < $best_error} { set best $size; set best_error $error }
            }
            if {$early < $best_error} {
                remove_pad $region $pad
            } else {
                $pad swapMaster [$db findMaster $best]
            }
            estimate_parasitics -placement
            break
        }
    }
}

# Branch delays
# Branches are left unpadded here. Padding them to the latest branch and the regions again behind their trees put the
# latest branch and the deepest tree on one path, about 0.15 ns over what any region needed. The regions are
# aligned once, below, where a short branch can take a deep tree.
proc last_buffer_arrival {region} {
    arrival [[lindex [dict get $::branch_buffers $region] end] findITerm A]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {region buffers} $branch_buffers {
    puts [format "cts: %-6s branch of %2d buffers, last buffer at %.3f ns" $region [llength $buffers] \
        [last_buffer_arrival $region]]
}

# Region trees
# Only the nets below the branch ends get a tree, so the trunk and branches stay as built. The adc and ring clocks
# are built from the buffers at their muxes. The kit's fanout limit of 8 holds at the leaves too.
set roots {}
dict for {region net} $root_nets { lappend roots [$net getName] }
foreach buffer $mux_buffers { lappend roots [[output_net $buffer] getName] }
# The builder kept the fanout limit at the leaves only and hung 11 first-level buffers on a branch end, so the limit is
# set for every net.
set_max_fanout 8 [current_design]
# Leaves are driven by sg13g2_buf_4. The builder chose sg13g2_buf_8 by itself, and those 689 leaves took 8.0 of the
# 13.2 mW of the 3.1 tree at 133 MHz. sg13g2_buf_2 cost less again but was 0.08 ns later at the latest sink, which
# left no margin against the insertion limit once the fine gates stood beside it.
clock_tree_synthesis -clk_nets $roots \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -max_slew $tree_leaf_slew \
    -max_skew 0.15
repair_clock_nets
detailed_placement

# Tree nets
# The builder sizes its cells for the slew at the registers, and a few nets within the trees came out over the limit
# (in release 4.0 a sg13g2_buf_8 on five sg13g2_buf_16 in the sequencer's tree, 181 ps at sign-off). Their drivers
# are sized up until no pin of a tree is over the aim, and a sg13g2_buf_16 that is still over it shares its loads with
# a copy of itself beside it, each taking one half by place. A copy placed amid its half lengthened the net above it,
# which was split in turn up the branch. Fine gates are left to the copies above.
proc clock_buffers {} {
    set found {}
    set nets [lmap name {clk_core clk_adc clk_ring scan_clk} {[[block] findBTerm $name] getNet}]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst]} {
                lappend found $inst
                lappend nets [output_net $inst]
            } elseif {[string match sg13g2_mux2_* $master] || ($master eq "sg13g2_slgcp_1" \
                && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

proc load_slew {inst} {
    set worst 0.0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [$iterm getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc split_loads {inst} {
    set net [output_net $inst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] < 2} { return 0 }
    set name [$inst getName]_split
    for {set index 1} {[[block] findInst $name] ne "NULL"} {incr index} { set name [$inst getName]_split_$index }
    set copy [odb::dbInst_create [block] [$inst getMaster] $name]
    [$copy findITerm A] connect [pin_net $inst A]
    [$copy findITerm X] connect [new_net ${name}_clock]
    put $copy {*}[$inst getLocation]
    set part_pins [lindex [deal $loads [list $inst $copy]] 1 1]
    foreach pin $part_pins {
        $pin disconnect
        $pin connect [output_net $copy]
    }
    return 1
}

proc sharpen_trees {} {
    global clock_slew_aim db
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set sized 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach inst [clock_buffers] {
            set index [lsearch $sizes [[$inst getMaster] getName]]
            if {$index < 0 || [load_slew $inst] <= $clock_slew_aim} continue
            if {$index < [llength $sizes] - 1} {
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
                incr changed
            } else {
                incr changed [split_loads $inst]
            }
        }
        if {!$changed} break
        incr sized $changed
    }
    detailed_placement
    estimate_parasitics -placement
    return $sized
}

set_propagated_clock [all_clocks]
puts "cts: [sharpen_trees] tree buffers sized up or split for the clock slew"

# Regions aligned
# The branches differ in length and the trees in depth, so each region is padded until the middle of its spread of
# arrivals meets the latest region's.
estimate_parasitics -placement
set sinks [dict create]
dict for {region driver} $branch_drivers { dict set sinks $region [tree_sinks [output_net $driver]] }

proc region_middle {region} {
    set arrivals [lmap iterm [dict get $::sinks $region] {arrival $iterm}]
    expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}
}

set target 0.0
dict for {region net} $root_nets { set target [expr {max($target, [region_middle $region])}] }
dict for {region net} $root_nets {
    pad_region $region region_middle $target
    set arrivals [lmap iterm [dict get $sinks $region] {arrival $iterm}]
    puts [format "cts: %-6s %4d sinks, %2d pads, late arrivals %.3f to %.3f ns" $region [llength $arrivals] \
        [llength [dict get $pads $region]] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
hold_hand_built

# RAM clocks ahead of their read registers
# A RAM read takes most of the period, so no RAM may be clocked later than its read registers, and a small lead is
# worth having. A lead counts against the skew limit, so it is aimed between 0.08 and 0.16 ns, which leaves room for
# the placement estimate. A RAM outside that window gets a buffer of its own: higher up its region tree when it leads
# too little, padded back if that lands too early, and on its own leaf net with pads when it leads too much.
proc ram_read_registers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set cell [$load getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
                    lappend nets [output_net $cell]
                } elseif {[[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                    dict set found [$cell getName] [$cell findITerm CLK]
                }
            }
        }
    }
    return [dict values $found]
}

proc ram_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
    return $pins
}

proc ram_lead {inst registers} {
    set first [tcl::mathfunc::min {*}[lmap iterm $registers {arrival $iterm}]]
    set clock [tcl::mathfunc::max {*}[lmap iterm [ram_clock_pins $inst] {arrival $iterm}]]
    expr {$first - $clock}
}

set lead_low 0.08
set lead_high 0.16
set ram_buffers {}
estimate_parasitics -placement
foreach inst [macros] {
    set registers [ram_read_registers $inst]
    if {![llength $registers]} { flow_fail "[$inst getName] has no read register" }
    set name [string map {. _} [string map {.u_mem ""} [$inst getName]]]
    set before [ram_lead $inst $registers]
    if {$before >= $lead_low && $before <= $lead_high} {
        puts [format "cts: %-24s lead %.3f ns as built" $name $before]
        continue
    }

    # The RAM's leaf and the nets above it, up to its region's branch end. A RAM that leads too much stays on its leaf
    # net, behind a buffer and pads of its own.
    set pins [ram_clock_pins $inst]
    set net [[lindex $pins 0] getNet]
    set ancestors [list $net]
    while {[llength $ancestors] < 7} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [pin_net [$driver getInst] A]
        lappend ancestors $net
    }

    # The RAM's own buffer, moved up a level at a time until the RAM leads its registers enough
    set buffer [odb::dbInst_create [block] [$db findMaster sg13g2_buf_8] clk_${name}_ram]
    set out [new_net clk_${name}_ram_x]
    [$buffer findITerm X] connect $out
    foreach pin $pins {
        $pin disconnect
        $pin connect $out
    }
    lassign [[lindex $pins 0] getAvgXY] ok x y
    set box [$inst getBBox]
    set side [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
    put $buffer $x [expr {$y + $side * [to_dbu 20]}]
    lappend ram_buffers $buffer
    set input [$buffer findITerm A]
    set levels -1
    foreach net $ancestors {
        incr levels
        if {$levels == 0 && $before < $lead_low} continue
        if {[llength [$net getITerms]] - 1 >= 8} continue
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        estimate_parasitics -placement
        if {[ram_lead $inst $registers] >= $lead_low} break
    }
    if {[$input getNet] eq "NULL"} { flow_fail "no tree net with room above the clock of $name" }

    # Padded back while too early, each pad sized to land nearest the middle of the window
    set pads 0
    set middle [expr {($lead_low + $lead_high) / 2}]
    while {[ram_lead $inst $registers] > $lead_high && $pads < 12} {
        set pad [odb::dbInst_create [block] [$db findMaster sg13g2_buf_1] clk_${name}_ram_pad_$pads]
        set pad_out [new_net clk_${name}_ram_pad_${pads}_x]
        [$pad findITerm A] connect [$input getNet]
        [$pad findITerm X] connect $pad_out
        $input disconnect
        $input connect $pad_out
        lassign [$buffer getLocation] bx by
        put $pad $bx $by
        lappend ram_buffers $pad
        incr pads
        set best ""
        foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
            $pad swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            set lead [ram_lead $inst $registers]
            set error [expr {abs($lead - $middle)}]
            if {$best eq "" || $error < $best_error} { set best $size; set best_error $error }
        }
        $pad swapMaster [$db findMaster $best]
        estimate_parasitics -placement
    }
    puts [format "cts: %-24s lead %.3f ns as built, %.3f ns on its own buffer %d levels up with %d pads" $name \
        $before [ram_lead $inst $registers] $levels $pads]
}

# Tree buffers that the moves left without loads go, with their nets, from the leaves up.
set swept 0
while {1} {
    set idle {}
    foreach inst [[block] getInsts] {
        if {![is_buffer $inst]} continue
        set net [output_net $inst]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1} { lappend idle $inst $net }
    }
    if {![llength $idle]} break
    foreach {inst net} $idle {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr swept
    }
}
puts "cts: $swept tree buffers without loads removed"
detailed_placement
foreach inst $ram_buffers { $inst setPlacementStatus FIRM }

# Trunk and branch wiring
# Double width and spacing on every net above the region trees, kept on Metal4 and Metal5.
create_ndr -name clk_trunk -width *2 -spacing *2
foreach inst [hand_built] {
    if {$inst in $hub_cells && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {$inst in $mux_buffers || $inst in $scan_chain} continue
    set net [output_net $inst]
    if {$net in [dict values $root_nets]} continue
    assign_ndr -ndr clk_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

# Timing repair behind the tree
# Port budgets follow the tree, so the constraints are read again now that it is built. Shift adds hold paths of
# its own, between the trees and at the scan ports.
define_scenes shift
set ::clock_tree_built 1
read_mode_constraints {func shift}

# Scan clock into the ADC and ring trees
# In shift, port budgets count from the mean scan_clk arrival over all registers, which the clk_core trees set at
# about 2.8 ns, and every port register must lie within 1.2 ns of it. The ADC and ring trees are shallow and came
# 1.1 and 1.3 ns early. Delay buffers go on the scan_clk input of their muxes until each tree's mean arrival in shift
# is within 0.3 ns of the core trees'. Func does not pass these buffers.
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
    expr {$sum / max(1, [llength $iterms])}
}

set_mode shift
estimate_parasitics -placement
set core_sinks {}
dict for {region iterms} $sinks { lappend core_sinks {*}$iterms }
set core_mean [mean_arrival $core_sinks]
set scan_pads {}
foreach name {adc ring} {
    set tree_mux [find_one u_cm_${name}* sg13g2_mux2_2]
    set members [tree_sinks [pin_net $tree_mux X]]
    set input [$tree_mux findITerm A1]
    set count 0
    while {[mean_arrival $members] < $core_mean - 0.3 && $count < 24} {
        set pad [odb::dbInst_create [block] [$db findMaster sg13g2_buf_2] scan_clk_${name}_pad_$count]
        set out [new_net scan_clk_${name}_pad_${count}_x]
        [$pad findITerm A] connect [$input getNet]
        [$pad findITerm X] connect $out
        $input disconnect
        $input connect $out
        lassign [$tree_mux getLocation] x y
        put $pad $x $y
        lappend scan_pads $pad
        incr count
        estimate_parasitics -placement
    }
    puts [format "cts: %-6s %d scan_clk pads, shift arrivals %.3f ns against %.3f ns at the core trees" $name $count \
        [mean_arrival $members] $core_mean]
}
set_mode func
detailed_placement
foreach pad $scan_pads { $pad setPlacementStatus FIRM }

# Clock slew, once every cell of the trees stands
puts "cts: [sharpen_trees] more tree buffers sized up or split for the clock slew"
set drivers [concat [clock_buffers] [fine_gates] [dict values $gates]]
set worst [lindex [lsort -real -decreasing -index 0 [lmap inst $drivers {list [load_slew $inst] [$inst getName]}]] 0]
puts [format "cts: largest clock slew %.1f ps by the estimate, behind %s" [expr {[lindex $worst 0] * 1000}] \
    [lindex $worst 1]]

estimate_parasitics -placement
repair_timing -setup
# Hold into the RAMs needs a margin, with their hold times near 1 ns at the slow corner.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set_mode func
report_clock_latency -clock clk_core
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $build_dir/4_cts.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build_dir/4_cts.hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

global_connect
save_stage 4_cts
