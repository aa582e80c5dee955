# Spare cells for metal-only changes, in groups spread among the functional registers

source flow/hre/setup.tcl
source scripts/spare_list.tcl

read_db $build_dir/place.odb

# Mix
# Each kind with its cell and the count that every region must hold at least. The antenna diode's pin stays open, for
# the long new wire of a metal change to take.
set spare_kinds {
    flop   sg13g2_sdfrbpq_1 8
    inv    sg13g2_inv_1     28
    o21ai  sg13g2_o21ai_1   15
    a22oi  sg13g2_a22oi_1   12
    nand2  sg13g2_nand2_1   11
    nor2   sg13g2_nor2_1    12
    a21oi  sg13g2_a21oi_1   5
    xor2   sg13g2_xor2_1    3
    buf2   sg13g2_buf_2     4
    clkbuf sg13g2_buf_8     1
    diode  sg13g2_antennanp 1
}
set region_units {
    fe  {u_fe u_rs_adc}
    h3  {u_h3}
    h5  {u_h5}
    out {u_out}
    seq {u_seq u_ring u_rs_core u_rs_ring}
}
# Groups are planned to a reach 5 um short of the 150 um rule, so that a register which later legalization moves by a
# few sites still has its group.
set rule_reach [to_dbu 150]
set reach [to_dbu 145]
set tie_fanout 8
set candidate_pitch [to_dbu 10]
set pivots 8

set db [ord::get_db]
set kind_masters [dict create]
foreach {kind cell need} $spare_kinds { dict set kind_masters $kind [$db findMaster $cell] }
foreach tie {tielo tiehi} { dict set kind_masters $tie [$db findMaster sg13g2_$tie] }
dict for {kind master} $kind_masters {
    if {$master eq "NULL"} { flow_fail "spares: no cell for $kind" }
}
set cell_widths [dict map {kind master} $kind_masters { $master getWidth }]
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} { flow_fail "spares: [$inst getName] is already placed" }
}

# Functional registers
set unit_region [dict create]
dict for {region units} $region_units {
    foreach unit $units { dict set unit_region $unit $region }
}
set register_count 0
foreach inst [[block] getInsts] {
    if {![string match *dfrbp* [[$inst getMaster] getName]]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $unit_region $unit]} { flow_fail "spares: register [$inst getName] belongs to no region" }
    set box [$inst getBBox]
    set register_x($register_count) [expr {([$box xMin] + [$box xMax]) / 2}]
    set register_y($register_count) [expr {([$box yMin] + [$box yMax]) / 2}]
    set register_region($register_count) [dict get $unit_region $unit]
    incr register_count
}
if {$register_count == 0} { flow_fail "spares: no registers" }
set all_registers {}
for {set register 0} {$register < $register_count} {incr register} { lappend all_registers $register }

# Free sites
# Each row keeps its free runs of sites, from which the instances, the RAMs and every placement blockage (the RAM
# halos and the notch) are taken out.
set row_pitch [to_dbu $row_height]
set row_ys {}
set row_count 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set id $row_count
    set row_x0($id) [$box xMin]
    set row_y0($id) [$box yMin]
    set row_sites($id) [$row getSiteCount]
    set row_step($id) [[$row getSite] getWidth]
    set row_orient($id) [$row getOrient]
    set row_taken($id) {}
    lappend rows_at([$box yMin]) $id
    lappend row_ys [$box yMin]
    incr row_count
}
set row_ys [lsort -integer -unique $row_ys]

proc take_box {x0 y0 x1 y1} {
    foreach y $::row_ys {
        if {$y + $::row_pitch <= $y0} continue
        if {$y >= $y1} break
        foreach id $::rows_at($y) {
            set step $::row_step($id)
            set first [expr {max(0, ($x0 - $::row_x0($id)) / $step)}]
            set last [expr {min($::row_sites($id), ($x1 - $::row_x0($id) + $step - 1) / $step)}]
            if {$first < $last} { lappend ::row_taken($id) [list $first $last] }
        }
    }
}

proc runs_of {id} {
    set starts {}
    set ends {}
    set free 0
    foreach span [lsort -integer -index 0 $::row_taken($id)] {
        lassign $span first last
        if {$first > $free} {
            lappend starts $free
            lappend ends $first
        }
        set free [expr {max($free, $last)}]
    }
    if {$free < $::row_sites($id)} {
        lappend starts $free
        lappend ends $::row_sites($id)
    }
    list $starts $ends
}

# The sites clear of RAMs and blockages are kept apart, as the places where a group may be centred.
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
take_box {*}[notch_box]
foreach inst [macros] {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
for {set id 0} {$id < $row_count} {incr id} { lassign [runs_of $id] open_starts($id) open_ends($id) }

foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
for {set id 0} {$id < $row_count} {incr id} {
    lassign [runs_of $id] gap_starts($id) gap_ends($id)
    unset row_taken($id)
}

# A cell takes the free run whose site lies nearest to the point, centre to centre. Runs are never left one site
# wide, since the placer counts such a gap as a fault.
proc fits {start width low high} {
    set left [expr {$start - $low}]
    set right [expr {$high - $start - $width}]
    expr {$left != 1 && $right != 1 && $left >= 0 && $right >= 0}
}

proc best_in_run {low high width ideal} {
    set start [expr {min(max($ideal, $low), $high - $width)}]
    foreach offset {0 1 -1 2 -2} {
        if {[fits [expr {$start + $offset}] $width $low $high]} { return [expr {$start + $offset}] }
    }
    return ""
}

proc nearest_free {width_dbu x y} {
    set best ""
    set best_distance 0
    set below [expr {max([lsearch -integer -bisect $::row_ys $y], 0)}]
    set above [expr {$below + 1}]
    set last_row [expr {[llength $::row_ys] - 1}]
    while {$below >= 0 || $above <= $last_row} {
        set below_distance [expr {$below >= 0 ? abs([lindex $::row_ys $below] + $::row_pitch / 2 - $y) : -1}]
        set above_distance [expr {$above <= $last_row ? abs([lindex $::row_ys $above] + $::row_pitch / 2 - $y) : -1}]
        if {$below_distance >= 0 && ($above_distance < 0 || $below_distance <= $above_distance)} {
            set row_y [lindex $::row_ys $below]
            set dy $below_distance
            incr below -1
        } else {
            set row_y [lindex $::row_ys $above]
            set dy $above_distance
            incr above
        }
        if {$best ne "" && $dy >= $best_distance} break
        foreach id $::rows_at($row_y) {
            set step $::row_step($id)
            set width [expr {($width_dbu + $step - 1) / $step}]
            set ideal [expr {int(floor(double($x - $::row_x0($id)) / $step - $width / 2.0 + 0.5))}]
            set starts $::gap_starts($id)
            set ends $::gap_ends($id)
            set middle [lsearch -integer -bisect $starts $ideal]
            set gaps [llength $starts]

            # Runs to the west, then to the east, until none can lie nearer than the best so far
            foreach {from direction} [list $middle -1 [expr {$middle + 1}] 1] {
                for {set gap $from} {$gap >= 0 && $gap < $gaps} {incr gap $direction} {
                    set low [lindex $starts $gap]
                    set high [lindex $ends $gap]
                    set bound [expr {$direction < 0 ? $ideal - $high + $width : $low - $ideal}]
                    if {$best ne "" && max(0, $bound) * $step + $dy >= $best_distance} break
                    if {$high - $low < $width} continue
                    set start [best_in_run $low $high $width $ideal]
                    if {$start eq ""} continue
                    set distance [expr {abs($::row_x0($id) + $start * $step + $width * $step / 2 - $x) + $dy}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [list $id $gap $start $width]
                        set best_distance $distance
                    }
                }
            }
        }
    }
    if {$best eq ""} { flow_fail "spares: no free sites near [to_um $x] [to_um $y]" }
    return $best
}

# The sites are taken at once, so that the next cell looks further. A trial keeps the runs that it changes, to
# give them back.
proc take_sites {spot} {
    lassign $spot id gap start width
    if {[info exists ::trial] && ![dict exists $::trial $id]} {
        dict set ::trial $id [list $::gap_starts($id) $::gap_ends($id)]
    }
    set low [lindex $::gap_starts($id) $gap]
    set high [lindex $::gap_ends($id) $gap]
    set starts {}
    set ends {}
    if {$start > $low} { lappend starts $low; lappend ends $start }
    if {$start + $width < $high} { lappend starts [expr {$start + $width}]; lappend ends $high }
    set ::gap_starts($id) [lreplace $::gap_starts($id) $gap $gap {*}$starts]
    set ::gap_ends($id) [lreplace $::gap_ends($id) $gap $gap {*}$ends]
    list [expr {$::row_x0($id) + $start * $::row_step($id)}] $::row_y0($id) $::row_orient($id)
}

proc cell_centre {kind x y} {
    list [expr {$x + [dict get $::cell_widths $kind] / 2}] [expr {$y + $::row_pitch / 2}]
}

# Group placement
# One cell of each kind goes first, the widest nearest the centre, since a register needs one of each within reach.
# The further cells of a kind and the ties fill in around them.
set first_cells {}
foreach {kind cell need} $spare_kinds { lappend first_cells [list $kind 0 [dict get $cell_widths $kind]] }
set first_cells [lsort -integer -decreasing -index 2 $first_cells]

proc place_group {x y region} {
    set rest {}
    dict for {kind count} [dict get $::group_contents $region] {
        set first [expr {$kind in {tielo tiehi} ? 0 : 1}]
        for {set index $first} {$index < $count} {incr index} {
            lappend rest [list $kind $index [dict get $::cell_widths $kind]]
        }
    }
    set placed {}
    foreach cell [concat $::first_cells [lsort -integer -decreasing -index 2 $rest]] {
        lassign $cell kind index width
        lappend placed [list $kind $index {*}[take_sites [nearest_free $width $x $y]]]
    }

    set centres [dict create]
    set box {}
    foreach cell $placed {
        lassign $cell kind index cell_x cell_y
        if {$kind in {tielo tiehi}} continue
        lassign [cell_centre $kind $cell_x $cell_y] cx cy
        dict lappend centres $kind [list $cx $cy]
        if {![llength $box]} { set box [list $cx $cy $cx $cy] }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $cx)}] [expr {min($y0, $cy)}] [expr {max($x1, $cx)}] [expr {max($y1, $cy)}]]
    }
    list $region $x $y $placed $box $centres
}

# A trial places one cell of each kind around a point and gives the sites back. It returns the extremes of x + y
# and x - y over their centres, from which the distance to the farthest of them follows for any register.
proc trial_extremes {x y} {
    set ::trial [dict create]
    set sums {}
    set differences {}
    foreach cell $::first_cells {
        lassign $cell kind index width
        lassign [take_sites [nearest_free $width $x $y]] cell_x cell_y
        lassign [cell_centre $kind $cell_x $cell_y] cx cy
        lappend sums [expr {$cx + $cy}]
        lappend differences [expr {$cx - $cy}]
    }
    dict for {id runs} $::trial { lassign $runs ::gap_starts($id) ::gap_ends($id) }
    unset ::trial
    list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]
}

proc farthest {x y extremes} {
    lassign $extremes sum_low sum_high difference_low difference_high
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    expr {max($sum - $sum_low, $sum_high - $sum, $difference - $difference_low, $difference_high - $difference)}
}

# Registers in square bins of twice the pitch, for the search around a point
set bin_size [expr {2 * $candidate_pitch}]
for {set register 0} {$register < $register_count} {incr register} {
    lappend register_bin([expr {$register_x($register) / $bin_size}],[expr {$register_y($register) / $bin_size}]) \
        $register
}

proc registers_near {x y radius} {
    set found {}
    set size $::bin_size
    for {set column [expr {($x - $radius) / $size}]} {$column <= ($x + $radius) / $size} {incr column} {
        for {set line [expr {($y - $radius) / $size}]} {$line <= ($y + $radius) / $size} {incr line} {
            if {[info exists ::register_bin($column,$line)]} { lappend found {*}$::register_bin($column,$line) }
        }
    }
    return $found
}

# Candidate centres
# Points of a grid in the rows, clear of the RAMs and blockages. Each is tried with one cell of each kind, and it
# covers the registers that all of those cells would reach, so a point amid free sites reaches further than one in a
# crowded spot.
set candidates {}
set core [[block] getCoreArea]
for {set y [expr {[$core yMin] + $candidate_pitch / 2}]} {$y < [$core yMax]} {incr y $candidate_pitch} {
    set index [lsearch -integer -bisect $row_ys [expr {$y - $row_pitch / 2}]]
    if {$index < 0} continue
    set row_y [lindex $row_ys $index]
    for {set x [expr {[$core xMin] + $candidate_pitch / 2}]} {$x < [$core xMax]} {incr x $candidate_pitch} {
        set inside 0
        foreach id $rows_at($row_y) {
            set site [expr {($x - $row_x0($id)) / $row_step($id)}]
            if {$site < 0 || $site >= $row_sites($id)} continue
            set run [lsearch -integer -bisect $open_starts($id) $site]
            if {$run >= 0 && $site < [lindex $open_ends($id) $run]} { set inside 1 }
        }
        if {$inside} { lappend candidates [list $x [expr {$row_y + $row_pitch / 2}]] }
    }
}
set candidate_count [llength $candidates]
if {$candidate_count == 0} { flow_fail "spares: no free point for a group centre" }

proc cover_candidates {registers} {
    array unset ::covers
    array unset ::near
    foreach register $registers { set ::near($register) {} }
    set candidate 0
    foreach point $::candidates {
        lassign $point x y
        set ::covers($candidate) {}
        set wanted 0
        foreach register [registers_near $x $y [expr {$::reach + 3 * $::candidate_pitch}]] {
            if {[info exists ::near($register)]} { set wanted 1; break }
        }
        if {!$wanted} { incr candidate; continue }

        # A register within reach of every cell lies in the box that the extremes bound.
        set extremes [trial_extremes $x $y]
        lassign $extremes sum_low sum_high difference_low difference_high
        set x0 [expr {($sum_high + $difference_high) / 2 - $::reach}]
        set x1 [expr {($sum_low + $difference_low) / 2 + $::reach}]
        set y0 [expr {($sum_high - $difference_low) / 2 - $::reach}]
        set y1 [expr {($sum_low - $difference_high) / 2 + $::reach}]
        if {$x1 >= $x0 && $y1 >= $y0} {
            set middle_x [expr {($x0 + $x1) / 2}]
            set middle_y [expr {($y0 + $y1) / 2}]
            foreach register [registers_near $middle_x $middle_y [expr {max($x1 - $x0, $y1 - $y0) / 2 + 1}]] {
                if {![info exists ::near($register)]} continue
                if {[farthest $::register_x($register) $::register_y($register) $extremes] <= $::reach} {
                    lappend ::covers($candidate) $register
                    lappend ::near($register) $candidate
                }
            }
        }
        incr candidate
    }
    foreach register $registers {
        if {![llength $::near($register)]} {
            flow_fail "spares: no group centre reaches the register at [to_um $::register_x($register)]\
                [to_um $::register_y($register)]"
        }
    }
}

# Greedy cover
# The centre that covers most of the open registers is taken each time, the first such point on ties.
proc greedy_cover {registers} {
    set open [dict create]
    set gain [dict create]
    foreach register $registers {
        dict set open $register 1
        foreach candidate $::near($register) { dict incr gain $candidate }
    }
    set centres {}
    while {[dict size $open]} {
        set best -1
        set best_gain 0
        dict for {candidate count} $gain {
            if {$count > $best_gain || ($count == $best_gain && $candidate < $best)} {
                set best $candidate
                set best_gain $count
            }
        }
        lappend centres $best
        foreach register $::covers($best) {
            if {![dict exists $open $register]} continue
            dict unset open $register
            foreach candidate $::near($register) { dict incr gain $candidate -1 }
        }
    }
    return $centres
}

# A centre goes again when every register that it covers has another, latest first.
proc drop_redundant {centres} {
    foreach centre $centres {
        foreach register $::covers($centre) { incr count($register) }
    }
    set kept {}
    foreach centre [lreverse $centres] {
        set needed 0
        foreach register $::covers($centre) {
            if {$count($register) < 2} { set needed 1; break }
        }
        if {$needed} {
            lappend kept $centre
        } else {
            foreach register $::covers($centre) { incr count($register) -1 }
        }
    }
    lreverse $kept
}

# The greedy cover again, started from each of the points that cover most, and the smallest result
proc pivot_cover {registers} {
    set gain [dict create]
    foreach register $registers {
        foreach candidate $::near($register) { dict incr gain $candidate }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -integer -stride 2 -index 0 $gain]]
    set best ""
    foreach {first count} [lrange $ranked 0 [expr {2 * $::pivots - 1}]] {
        array unset taken
        foreach register $::covers($first) { set taken($register) 1 }
        set rest [lmap register $registers { if {[info exists taken($register)]} continue; set register }]
        set cover [drop_redundant [concat $first [greedy_cover $rest]]]
        if {$best eq "" || [llength $cover] < [llength $best]} { set best $cover }
    }
    return $best
}

# Better cover
# The centres around each centre in turn are taken away, and their registers covered again from scratch. The new
# centres stay where they are fewer.
proc improve_cover {centres} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set better 0
        foreach centre $centres {
            if {$centre ni $centres} continue
            lassign [lindex $::candidates $centre] x y
            foreach span {2 3 4} {
                set around {}
                set others {}
                foreach other $centres {
                    lassign [lindex $::candidates $other] ox oy
                    if {abs($ox - $x) + abs($oy - $y) <= $span * $::reach} {
                        lappend around $other
                    } else {
                        lappend others $other
                    }
                }
                array unset covered
                foreach other $others {
                    foreach register $::covers($other) { set covered($register) 1 }
                }
                set open {}
                foreach other $around {
                    foreach register $::covers($other) {
                        if {![info exists covered($register)]} { set covered($register) 1; lappend open $register }
                    }
                }
                set fresh [pivot_cover $open]
                if {[llength $fresh] < [llength $around]} {
                    set centres [concat $others $fresh]
                    set better 1
                    break
                }
            }
        }
        if {!$better} break
    }
    return $centres
}

# The region of a group is that of most of the registers it covers, the first region in order on ties.
proc centre_region {candidate} {
    dict for {region units} $::region_units { set votes($region) 0 }
    foreach register $::covers($candidate) { incr votes($::register_region($register)) }
    set best ""
    dict for {region units} $::region_units {
        if {$best eq "" || $votes($region) > $votes($best)} { set best $region }
    }
    return $best
}

cover_candidates $all_registers
set centres [drop_redundant [greedy_cover $all_registers]]
set greedy_count [llength $centres]
set centres [improve_cover $centres]
puts "spares: cover of $register_count registers by $greedy_count centres, [llength $centres] after improvement"
set groups {}
foreach centre $centres { lappend groups [list $centre [centre_region $centre]] }

# Every region holds spares, so a region that won no centre takes the one that covers most of its registers from a
# region that has others.
dict for {region units} $region_units {
    if {[llength [lsearch -all -index 1 $groups $region]]} continue
    set best ""
    set best_votes 0
    foreach group $groups {
        lassign $group centre owner
        if {[llength [lsearch -all -index 1 $groups $owner]] < 2} continue
        set votes 0
        foreach register $covers($centre) { if {$register_region($register) eq $region} { incr votes } }
        if {$votes > $best_votes} { set best $group; set best_votes $votes }
    }
    if {$best eq ""} { flow_fail "spares: no group can serve region $region" }
    lset groups [lsearch -exact $groups $best] 1 $region
}

# Quantity
# A region of G groups puts max(1, ceil(n / G)) cells of each kind into every group, so it holds at least n.
dict for {region units} $region_units {
    set region_groups [llength [lsearch -all -index 1 $groups $region]]
    set flop_loads 0
    set gate_loads 0
    set high_loads 0
    set contents {}
    foreach {kind cell need} $spare_kinds {
        set count [expr {max(1, ($need + $region_groups - 1) / $region_groups)}]
        dict set contents $kind $count
        if {$kind eq "diode"} continue
        foreach mterm [[dict get $kind_masters $kind] getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "RESET_B"} {
                incr high_loads $count
            } elseif {$kind eq "flop"} {
                incr flop_loads $count
            } else {
                incr gate_loads $count
            }
        }
    }
    set high_ties [expr {($high_loads + $tie_fanout - 1) / $tie_fanout}]
    set gate_loads [expr {$gate_loads - min($gate_loads, $high_ties * $tie_fanout - $high_loads)}]
    dict set contents tielo [expr {($flop_loads + $gate_loads + $tie_fanout - 1) / $tie_fanout}]
    dict set contents tiehi $high_ties
    dict set group_contents $region $contents
}

set layout {}
foreach group $groups {
    lassign $group centre region
    lappend layout [place_group {*}[lindex $candidates $centre] $region]
}

# A group serves a register at the largest, over the kinds, of the distance to its nearest cell of that kind.
proc group_distance {register group} {
    set x $::register_x($register)
    set y $::register_y($register)
    lassign [lindex $group 4] x0 y0 x1 y1
    set outside [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$outside > $::reach} { return $outside }
    set largest 0
    dict for {kind points} [lindex $group 5] {
        set nearest ""
        foreach point $points {
            lassign $point cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        set largest [expr {max($largest, $nearest)}]
    }
    return $largest
}

# The reach measured: the distance of each register to its nearest whole group, and the registers that each group
# serves
proc measure_reach {} {
    set distances {}
    for {set group 0} {$group < [llength $::layout]} {incr group} { set ::served($group) {} }
    for {set register 0} {$register < $::register_count} {incr register} {
        set nearest ""
        set group 0
        foreach layout_group $::layout {
            set distance [group_distance $register $layout_group]
            if {$distance <= $::reach} { lappend ::served($group) $register }
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            incr group
        }
        lappend distances $nearest
    }
    return $distances
}

# Groups added where a group placed later took the sites that an earlier trial had counted on
set rounds 0
while {1} {
    set open {}
    foreach distance [measure_reach] register $all_registers {
        if {$distance > $reach} { lappend open $register }
    }
    if {![llength $open]} break
    if {[incr rounds] > 4} { flow_fail "spares: [llength $open] registers still have no group within reach" }
    puts "spares: round $rounds adds groups for [llength $open] registers beyond reach"
    cover_candidates $open
    foreach centre [drop_redundant [greedy_cover $open]] {
        lappend layout [place_group {*}[lindex $candidates $centre] [centre_region $centre]]
    }
}

# Groups whose registers all have another group within reach are dropped, latest first, while their region keeps
# at least the count of every kind.
measure_reach
for {set group 0} {$group < [llength $layout]} {incr group} {
    foreach register $served($group) { incr serving($register) }
}
dict for {region units} $region_units { dict set region_left $region 0 }
foreach group $layout { dict incr region_left [lindex $group 0] }
set dropped {}
for {set group [expr {[llength $layout] - 1}]} {$group >= 0} {incr group -1} {
    set region [lindex $layout $group 0]
    set left [expr {[dict get $region_left $region] - 1}]
    set enough [expr {$left > 0}]
    foreach {kind cell need} $spare_kinds {
        if {$left * [dict get $group_contents $region $kind] < $need} { set enough 0 }
    }
    if {!$enough} continue
    set needed 0
    foreach register $served($group) {
        if {$serving($register) < 2} { set needed 1; break }
    }
    if {$needed} continue
    foreach register $served($group) { incr serving($register) -1 }
    dict set region_left $region $left
    lappend dropped $group
}
foreach group $dropped { set layout [lreplace $layout $group $group] }
if {[llength $dropped]} { puts "spares: [llength $dropped] groups dropped, their registers served by others" }

# Instances, named by region and by group from north to south, then west to east
set cells_by_kind [dict create]
foreach {kind cell need} $spare_kinds { dict set cells_by_kind $kind 0 }
set spare_instances {}
set tie_nets {}
set total_area 0.0
set region_groups [dict create]
dict for {region units} $region_units {
    set members [lsearch -all -inline -index 0 $layout $region]
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -decreasing -index 2 $members]
    dict set region_groups $region [llength $members]
    set number 0
    foreach group $members {
        set prefix [format "spare_%s_%02d" $region $number]
        set low_pins {}
        set high_pins {}
        set gate_pins {}
        set ties {tielo {} tiehi {}}
        foreach cell [lindex $group 3] {
            lassign $cell kind index x y orient
            set master [dict get $kind_masters $kind]
            set inst [odb::dbInst_create [block] $master ${prefix}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend spare_instances $inst
            set total_area [expr {$total_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
            if {$kind in {tielo tiehi}} {
                dict lappend ties $kind $inst
                continue
            }
            dict incr cells_by_kind $kind
            if {$kind eq "diode"} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "RESET_B"} {
                    lappend high_pins $iterm
                } elseif {$kind eq "flop"} {
                    lappend low_pins $iterm
                } else {
                    lappend gate_pins $iterm
                }
            }
        }

        # Gate inputs fill the tiehi cells that the flops' resets leave room on, the rest go low with the flops.
        set room [expr {[llength [dict get $ties tiehi]] * $tie_fanout - [llength $high_pins]}]
        lappend high_pins {*}[lrange $gate_pins 0 [expr {$room - 1}]]
        lappend low_pins {*}[lrange $gate_pins $room end]

        # Ties, each with at most tie_fanout loads
        foreach {kind pins output} [list tielo $low_pins L_LO tiehi $high_pins L_HI] {
            set index 0
            foreach tie [dict get $ties $kind] {
                set net [odb::dbNet_create [block] [$tie getName]_net]
                lappend tie_nets $net
                [$tie findITerm $output] connect $net
                foreach iterm [lrange $pins $index [expr {$index + $tie_fanout - 1}]] { $iterm connect $net }
                incr index $tie_fanout
            }
            if {$index < [llength $pins]} { flow_fail "spares: $prefix has too few $kind cells" }
        }
        incr number
    }
}

# Kept as they are
# Resizing, buffering and removal leave the spares and their tie nets alone, and the placer moves no locked cell.
set_dont_touch [lmap inst $spare_instances { $inst getName }]
set_dont_touch [lmap net $tie_nets { $net getName }]

global_connect
check_placement
check_supplies spares

# Summary
set worst 0
foreach distance [measure_reach] { set worst [expr {max($worst, $distance)}] }
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set per_region [dict values [dict map {region count} $region_groups {list $region $count}]]
puts "spares: groups per region [join $per_region {, }], [llength $layout] in all"
set per_kind [dict values [dict map {kind count} $cells_by_kind {list $kind $count}]]
puts "spares: cells per kind [join $per_kind {, }], [llength $spare_instances] with the ties"
puts [format "spares: area %.0f um2 with the ties, %.2f%% of the other standard cells (%.0f um2)" $total_area \
    [expr {100.0 * $total_area / $cell_area}] $cell_area]
puts [format "spares: worst register-to-group distance %.1f um, planned to %.0f um against the %.0f um rule, over %d\
    registers" [to_um $worst] [to_um $reach] [to_um $rule_reach] $register_count]

write_spare_list $build_dir/spares.tsv
save_stage spares
