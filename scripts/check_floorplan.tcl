# Floorplan, scan and spare-cell targets on a placed DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams { read_lef $kit/sg13g2_sram/lef/$ram.lef }
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "CHECK FAIL: no DEF to check (CHECK_DEF)"
    exit 1
}
read_def $::env(CHECK_DEF)

# Utilization band
# CI reads the placed design, 1.5 to 1.8 points below the routed one that the target is set for, so the band holds both.
set target 52.0
set band {49.5 53.5}
set block [[[ord::get_db] getChip] getBlock]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc covers {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx0 && $ay0 <= $by0 && $ax1 >= $bx1 && $ay1 >= $by1}
}

proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set mid_x [expr {($die_x0 + $die_x1) / 2}]
set mid_y [expr {($die_y0 + $die_y1) / 2}]
set notch [list $die_x0 $die_y0 $mid_x $mid_y]

# Outline
set ratio [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($ratio - 2.0) < 0.01}] [format "bounding box %.2f x %.2f um, 2:1 (%.3f)" \
    [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]] $ratio]
set die_area [expr {[um [expr {$die_x1 - $die_x0}]] * [um [expr {$die_y1 - $die_y0}]]}]
# The die area goal is read from the limits, each [[goal]] table ending at the next table.
set goal_min ""
set goal_max ""
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/hre.limits.toml"}]
if {![catch {open $limits_file} limits]} {
    foreach entry [lrange [split [regsub -all {\[\[goal\]\]} [read $limits] "\x01"] "\x01"] 1 end] {
        regsub -line {^\[.*} $entry "\x02" entry
        set entry [lindex [split $entry "\x02"] 0]
        if {[regexp {figure\s*=\s*"die_area_um2"} $entry]} {
            regexp -line {^\s*min\s*=\s*([0-9.]+)} $entry -> goal_min
            regexp -line {^\s*max\s*=\s*([0-9.]+)} $entry -> goal_max
        }
    }
    close $limits
}
if {$goal_min eq "" || $goal_max eq ""} {
    result 0 "die area goal read from $limits_file"
} else {
    result [expr {$die_area >= $goal_min && $die_area <= $goal_max}] \
        [format "die area %.0f um2, goal %.0f to %.0f" $die_area $goal_min $goal_max]
}

# Utilization over the L
set cell_area 0.0
set ram_area 0.0
set cells_in_notch {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
        lappend macros $inst
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]] && \
              $type ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[overlaps [box [$inst getBBox]] $notch]} { lappend cells_in_notch [$inst getName] }
}
lassign [list [expr {max($core_x0, $die_x0)}] [expr {max($core_y0, $die_y0)}] \
    [expr {min($core_x1, $mid_x)}] [expr {min($core_y1, $mid_y)}]] cut_x0 cut_y0 cut_x1 cut_y1
set l_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]] - \
    max(0.0, [um [expr {$cut_x1 - $cut_x0}]]) * max(0.0, [um [expr {$cut_y1 - $cut_y0}]])}]
set utilization [expr {100.0 * ($cell_area + $ram_area) / $l_area}]
lassign $band low high
result [expr {$utilization >= $low && $utilization <= $high}] [format \
    "utilization %.2f%% over the L (cells %.0f um2, RAMs %.0f um2, L %.0f um2), target %.0f%%, band %.1f%% to %.1f%%" \
    $utilization $cell_area $ram_area $l_area $target $low $high]

# Notch
result [expr {[llength $cells_in_notch] == 0}] "no instance in the notch [lrange $cells_in_notch 0 4]"
set rows_in_notch 0
foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $notch]} { incr rows_in_notch }
}
result [expr {$rows_in_notch == 0}] "no row in the notch ($rows_in_notch found)"
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[covers [box [$blockage getBBox]] $notch]} { set placement_blocked 1 }
}
result $placement_blocked "placement blockage over the whole notch"
# On the layers of the ADC pins the obstruction stops short of the pins, so the notch counts as blocked when the
# obstructions together cover all of it but a band of 1 um along its inner edges.
proc covered {boxes area} {
    lassign $area ax0 ay0 ax1 ay1
    set xs [list $ax0 $ax1]
    set ys [list $ay0 $ay1]
    foreach item $boxes {
        lassign $item x0 y0 x1 y1
        foreach x [list $x0 $x1] { if {$x > $ax0 && $x < $ax1} { lappend xs $x } }
        foreach y [list $y0 $y1] { if {$y > $ay0 && $y < $ay1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            set cell [list $xa $ya $xb $yb]
            set hit 0
            foreach item $boxes {
                if {[covers $item $cell]} { set hit 1; break }
            }
            if {!$hit} { return 0 }
        }
    }
    return 1
}
set band [expr {round(1.0 * $dbu)}]
set notch_inside [list $die_x0 $die_y0 [expr {$mid_x - $band}] [expr {$mid_y - $band}]]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set boxes {}
    foreach obstruction [$block getObstructions] {
        set rect [$obstruction getBBox]
        if {[$rect getTechLayer] eq $layer} { lappend boxes [box $rect] }
    }
    result [covered $boxes $notch_inside] "routing blockage over the notch on [$layer getName]"
}
set wires_in_notch 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[overlaps [box $shape] $notch]} { incr wires_in_notch }
        }
    }
}
result [expr {$wires_in_notch == 0}] "no supply wire in the notch ($wires_in_notch found)"

# RAMs
set h3 {}
set h5 {}
set line {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MX}}] "$name lies $orient (R0 or MX)"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    switch -glob $name {
        u_h3.* { lappend h3 $inst }
        u_h5.* { lappend h5 $inst }
        u_out.* { lappend line $inst }
        default { result 0 "$name belongs to no unit" }
    }
}
result [expr {[llength $h3] == 4 && [llength $h5] == 4 && [llength $line] == 1}] \
    "RAMs by unit: H3 [llength $h3], H5 [llength $h5], delay line [llength $line]"

# H5: 2 x 2 against the north edge, mostly in the far leg, R0 row above the MX row
set h5_box {}
foreach inst $h5 {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set centre_x [expr {($x0 + $x1) / 2}]
    if {[$inst getOrient] eq "R0"} {
        result [expr {$y1 == $core_y1}] "[$inst getName] R0 against the north edge"
    } else {
        result [expr {$y1 < $core_y1 && $y0 > $mid_y}] "[$inst getName] MX in the second row, north of the notch"
    }
    result [expr {$x0 < $mid_x}] "[$inst getName] starts in the far leg"
    lappend h5_box $x0 $y0 $x1 $y1
}
set h5_east [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $h5_box { set x1 }]]

# H3: facing pairs against the east edge, centred on y = H/2
set h3_sorted [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $h3]
set expected {R0 MX R0 MX}
set h3_low $die_y1
set h3_high $die_y0
foreach inst $h3_sorted want $expected {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    result [expr {$x1 == $core_x1 && [$inst getOrient] eq $want}] "[$inst getName] $want against the east edge"
    set h3_low [expr {min($h3_low, $y0)}]
    set h3_high [expr {max($h3_high, $y1)}]
}
set centre [um [expr {($h3_low + $h3_high) / 2 - $mid_y}]]
result [expr {abs($centre) < 10.0}] [format "H3 stack centred on y = H/2 (off by %.1f um)" $centre]

# Delay line: south edge of the short leg, pins north
foreach inst $line {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    result [expr {$y0 == $core_y0 && $x0 >= $mid_x && [$inst getOrient] eq "MX"}] \
        "[$inst getName] MX along the south edge of the short leg"
}

# Read registers at their RAM pins
# A RAM read leaves about 0.3 ns at 150 MHz, so every read register must sit beside the data pin it takes, through
# buffers or inverters at most, never behind its RAM.
set read_limit 40.0
set read_far {}
set read_count 0
set read_worst 0.0
foreach inst $macros {
    set data_pins [expr {[[$inst getMaster] findMTerm {B_DOUT[0]}] ne "NULL" ? "B_DOUT*" : "A_DOUT*"}]
    foreach iterm [$inst getITerms] {
        if {![string match $data_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                set cell [$load getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
                    foreach out [$cell getITerms] {
                        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                    }
                } elseif {[[$load getMTerm] getName] eq "D"} {
                    lassign [$load getAvgXY] ok x y
                    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
                    incr read_count
                    set read_worst [expr {max($read_worst, $distance)}]
                    if {$distance > $read_limit} {
                        lappend read_far [format "%s %.0f um from %s/%s" [$cell getName] $distance [$inst getName] \
                            [[$iterm getMTerm] getName]]
                    }
                }
            }
        }
    }
}
result [expr {$read_count > 0 && [llength $read_far] == 0}] [format "every read register within %.0f um of its RAM\
    data pin (%d registers, worst %.1f um, %d beyond%s)" $read_limit $read_count $read_worst [llength $read_far] \
    [expr {[llength $read_far] ? ": [join [lrange $read_far 0 2] {, }]" : ""}]]

# Pins by edge
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { return {} }
    return [box [lindex [[lindex $pins 0] getBoxes] 0]]
}
proc pin_layer {bterm} {
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [pin_box $bterm]
    if {$pin eq {}} {
        result 0 "$name has exactly one pin"
        continue
    }
    lassign $pin x0 y0 x1 y1
    switch -regexp -matchvar match $name {
        {^adc_data\[(\d+)\]$} {
            if {[lindex $match 1] >= 48} {
                set ok [expr {$y0 == $mid_y && $x1 <= $mid_x}]
                set edge "the notch's north edge"
            } else {
                set ok [expr {$x0 == $mid_x && $y1 <= $mid_y}]
                set edge "the notch's east edge"
            }
        }
        {^(clk_adc|rst_adc_n|adc_valid)$} {
            set ok [expr {$x0 == $mid_x && $y1 <= $mid_y}]
            set edge "the notch's east edge"
        }
        {^dem_} {
            set ok [expr {$x1 == $die_x1 && $y1 <= $h3_low}]
            set edge "the east edge below the H3 RAMs"
        }
        {^(clk_ring|rst_ring_n|ring_)} {
            set ok [expr {$y1 == $die_y1 && $x0 >= $h5_east}]
            set edge "the north edge east of the H5 RAMs"
        }
        {^(clk_core|rst_core_n)$} {
            set ok [expr {$y0 == $die_y0 && $x0 >= $mid_x && $x1 <= $mid_x + 100 * $dbu}]
            set edge "the south edge's west end"
        }
        {^scan_} {
            set ok [expr {$y0 == $die_y0 && $x0 >= $mid_x}]
            set edge "the south edge"
        }
        default {
            set ok 0
            set edge "no known edge"
        }
    }
    result $ok "$name on $edge"
}

# Layers
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set layer [$tech findLayer [pin_layer $bterm]]
    if {[$layer getRoutingLevel] > $top_signal} { result 0 "[$bterm getName] pin on [$layer getName], above Metal5" }
}
set top_two 0
set signal_above 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_two }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} { incr signal_above }
        }
    }
}
result [expr {$top_two == 0}] "nothing on TopMetal2 ($top_two shapes)"
result [expr {$signal_above == 0}] "signal wires on Metal1 to Metal5 only ($signal_above above)"
source flow/lib/env.tcl
source flow/hre/config.tcl
foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set highest [$tech findLayer [lindex [split $value -] end]]
    result [expr {$highest ne "NULL" && [$highest getRoutingLevel] <= $top_signal}] "flow setting $setting = $value"
}
set supply_pins {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { result 0 "supply pin $net"; continue }
    set layers [lsort -unique [lmap pin [$bterm getBPins] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
    result [expr {$layers eq "TopMetal1"}] "supply $net pins on TopMetal1 ($layers)"
}

# Spare cells
# A spare is named spare_<region>_<group>_<kind>_<index>, and its group holds the tie cells of its inputs.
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
set spare_regions {fe h3 h5 out seq}
set spare_reach [expr {150 * $dbu}]
set tie_fanout 8
set kind_cell [dict create tielo sg13g2_tielo tiehi sg13g2_tiehi]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach {kind cell need} $spare_kinds { dict set kind_cell $kind $cell }

proc centre {inst} {
    set rect [$inst getBBox]
    list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
}

# The first few names of a list, for a result line
proc first_few {items} {
    if {![llength $items]} { return "" }
    return ": [join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}]"
}

proc group_of {name} {
    if {[regexp {^(spare_[a-z0-9]+_\d+)_[a-z0-9]+_\d+$} $name -> group]} { return $group }
    return ""
}

proc inputs {inst} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set iterm
    }
}

proc outputs {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set iterm
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

# Spares that a metal change has taken into use, one instance a line in SPARES_USED. They are held to no spare rule,
# and a used flop counts as a register.
set used [dict create]
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
if {$used_file ne ""} {
    if {[catch {open $used_file} handle]} {
        puts "CHECK FAIL: cannot read the used spares in $used_file"
        exit 1
    }
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} { dict set used [string trim $line] 1 }
    }
    close $handle
}

proc in_use {inst} { dict exists $::used [$inst getName] }

set spares {}
set badly_named {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
        if {[regexp {^spare_([a-z0-9]+)_(\d+)_([a-z0-9]+)_(\d+)$} $name -> region number kind index] \
            && $region in $spare_regions && [dict exists $kind_cell $kind] && [dict get $kind_cell $kind] eq $master} {
            lappend spares [list $inst $region "spare_${region}_$number" $kind]
            if {$kind eq "flop" && [in_use $inst]} { lappend registers $inst }
        } else {
            lappend badly_named "$name ($master)"
        }
    } elseif {[string match *dfrbp* $master]} {
        lappend registers $inst
    }
}
result [expr {[llength $badly_named] == 0}] "spare names and cells agree ([llength $spares] spares,\
    [llength $badly_named] wrong[first_few $badly_named])"
if {$used_file ne ""} {
    set spare_names [lmap spare $spares { [lindex $spare 0] getName }]
    set unknown [lmap name [dict keys $used] { if {$name in $spare_names} continue; set name }]
    result [expr {[dict size $used] > 0 && [llength $unknown] == 0}] "spares in use as [file tail $used_file] lists\
        them ([dict size $used] listed, [llength $unknown] not spares of the layout[first_few $unknown])"
}

# Count of every kind in each region
foreach region $spare_regions {
    set groups [dict create]
    set counts [dict create]
    foreach spare $spares {
        lassign $spare inst spare_region group kind
        if {$spare_region ne $region} continue
        dict set groups $group 1
        dict incr counts $kind
    }
    set short {}
    foreach {kind cell need} $spare_kinds {
        set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$have < $need} { lappend short "$kind $have of $need" }
    }
    result [expr {[dict size $groups] > 0 && [llength $short] == 0}] \
        "spares in region $region: [dict size $groups] groups, every kind at least its count[first_few $short]"
    if {$used_file eq ""} continue
    set taken 0
    set left $counts
    foreach spare $spares {
        lassign $spare inst spare_region group kind
        if {$spare_region ne $region || ![in_use $inst]} continue
        incr taken
        dict incr left $kind -1
    }
    set short {}
    foreach {kind cell need} $spare_kinds {
        set have [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]
        if {$have < $need} { lappend short "$kind $have of $need" }
    }
    if {$taken} {
        puts "info  region $region: $taken spares in use, [llength $short] kinds left below their\
            count[first_few $short]"
    }
}

# Whole group within reach of every register
# A group serves a register when each kind has a cell of the group within reach, centre to centre.
set group_points [dict create]
foreach spare $spares {
    lassign $spare inst region group kind
    if {$kind in {tielo tiehi} || [in_use $inst]} continue
    dict lappend group_points $group [list $kind {*}[centre $inst]]
}
set group_list {}
dict for {group points} $group_points {
    set kinds [dict create]
    foreach point $points {
        lassign $point kind x y
        dict lappend kinds $kind [list $x $y]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]
    if {[dict size $kinds] == [llength $spare_kinds] / 3} { lappend group_list [list $box $kinds] }
}
set worst 0
set beyond {}
foreach register $registers {
    lassign [centre $register] x y
    set nearest ""
    foreach group $group_list {
        lassign $group box kinds
        lassign $box x0 y0 x1 y1
        if {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) > $spare_reach} continue
        set largest 0
        dict for {kind points} $kinds {
            set closest ""
            foreach point $points {
                lassign $point cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$closest eq "" || $distance < $closest} { set closest $distance }
            }
            set largest [expr {max($largest, $closest)}]
        }
        if {$nearest eq "" || $largest < $nearest} { set nearest $largest }
    }
    if {$nearest eq "" || $nearest > $spare_reach} {
        lappend beyond [$register getName]
    } else {
        set worst [expr {max($worst, $nearest)}]
    }
}
# After a metal change the rule can no longer hold everywhere, so the spares left are reported and not judged.
if {$used_file eq ""} {
    result [expr {[llength $registers] > 0 && [llength $beyond] == 0}] [format \
        "every register has a whole spare group within %.0f um (%d registers, worst %.1f um, %d beyond%s)" \
        [um $spare_reach] [llength $registers] [um $worst] [llength $beyond] [first_few $beyond]]
} else {
    puts [format "info  spares left: %d of %d registers have no whole group within %.0f um, the others one within\
        %.1f um" [llength $beyond] [llength $registers] [um $spare_reach] [um $worst]]
    foreach name [lrange $beyond 0 49] { puts "      $name" }
    if {[llength $beyond] > 50} { puts "      and [expr {[llength $beyond] - 50}] more" }
}

# Reach of a whole change
# A change of ECO 1's size draws on several groups. For each register, the groups are taken nearest first, by the far
# corner of each, until they hold the count of every kind. The distance reached is reported for each region, and
# judges nothing.
set region_units {fe {u_fe u_rs_adc} h3 {u_h3} h5 {u_h5} out {u_out} seq {u_seq u_ring u_rs_core u_rs_ring}}
set group_counts [dict create]
foreach spare $spares {
    lassign $spare inst region group kind
    if {$kind in {tielo tiehi} || [in_use $inst]} continue
    dict set group_counts $group $kind [expr {[dict exists $group_counts $group $kind] ? \
        [dict get $group_counts $group $kind] + 1 : 1}]
}
set group_boxes [dict create]
dict for {group points} $group_points {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    dict set group_boxes $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set change_reach [dict create]
foreach register $registers {
    set unit [lindex [split [string trimleft [$register getName] "\\"] .] 0]
    set region ""
    dict for {name units} $region_units { if {$unit in $units} { set region $name } }
    if {$region eq ""} continue
    lassign [centre $register] x y
    set order {}
    dict for {group box} $group_boxes {
        lassign $box x0 y0 x1 y1
        lappend order [list [expr {max(abs($x0 - $x), abs($x1 - $x)) + max(abs($y0 - $y), abs($y1 - $y))}] $group]
    }
    set held [dict create]
    set reached ""
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry distance group
        dict for {kind count} [dict get $group_counts $group] { dict incr held $kind $count }
        set missing 0
        foreach {kind cell need} $spare_kinds {
            if {![dict exists $held $kind] || [dict get $held $kind] < $need} { set missing 1; break }
        }
        if {!$missing} { set reached $distance; break }
    }
    if {$reached ne ""} { dict lappend change_reach $region $reached }
}
foreach region $spare_regions {
    if {![dict exists $change_reach $region]} {
        puts "info  region $region: no register finds a whole change among the spares"
        continue
    }
    set distances [lsort -integer [dict get $change_reach $region]]
    puts [format "info  region %s: a change of ECO 1's size lies within %.0f um of half its registers, %.0f um of\
        all%s" $region [um [lindex $distances [expr {[llength $distances] / 2}]]] [um [lindex $distances end]] \
        [expr {$used_file eq "" ? "" : ", among the spares left"}]]
}

# Ties and open outputs
set tie_faults {}
set open_faults {}
set flop_faults {}
set spare_inputs 0
set used_faults {}
set used_found 0
foreach spare $spares {
    lassign $spare inst region group kind
    set name [$inst getName]
    if {[in_use $inst]} {
        incr used_found
        foreach iterm [inputs $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
                lappend used_faults "$name/[[$iterm getMTerm] getName] undriven"
            }
        }
        foreach iterm [outputs $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend used_faults "$name/[[$iterm getMTerm] getName] drives nothing"
            }
        }
        continue
    }
    if {$kind in {tielo tiehi}} {
        set net [[lindex [outputs $inst] 0] getNet]
        if {$net eq "NULL"} { lappend tie_faults "$name drives nothing"; continue }
        # Antenna diodes that the router's repair may add to a tie net are no loads.
        set loads [lmap iterm [$net getITerms] {
            if {$iterm eq [lindex [outputs $inst] 0] || [[$iterm getInst] getMaster] eq $diode} continue
            set iterm
        }]
        if {[llength $loads] > $tie_fanout} { lappend tie_faults "$name drives [llength $loads] pins" }
        foreach load $loads {
            if {[group_of [[$load getInst] getName]] ne $group} {
                lappend tie_faults "$name drives [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {[llength [$net getBTerms]]} { lappend tie_faults "$name drives a port" }
        continue
    }
    foreach iterm [inputs $inst] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind eq "diode"} {
            if {$net ne "NULL"} { lappend open_faults "$name/$pin" }
            continue
        }
        incr spare_inputs
        if {$kind eq "flop"} {
            set want [expr {$pin eq "RESET_B" ? "tiehi" : "tielo"}]
        } else {
            set want {tielo tiehi}
        }
        set drivers {}
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [$other getInst] }
            }
            if {[llength [$net getBTerms]]} { lappend drivers port }
        }
        set driver [lindex $drivers 0]
        if {[llength $drivers] != 1 || $driver eq "port" || [group_of [$driver getName]] ne $group
            || [[$driver getMaster] getName] ni [lmap tie $want { dict get $kind_cell $tie }]} {
            lappend tie_faults "$name/$pin is not on a [join $want { or }] of its group"
            if {$kind eq "flop"} { lappend flop_faults "$name/$pin" }
        }
    }
    foreach iterm [outputs $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend open_faults "$name/[[$iterm getMTerm] getName]"
            if {$kind eq "flop"} { lappend flop_faults "$name/[[$iterm getMTerm] getName]" }
        }
    }
}
result [expr {$spare_inputs > 0 && [llength $tie_faults] == 0}] "every spare input is on a tie cell of its own group,\
    at most $tie_fanout to a tie ($spare_inputs inputs, [llength $tie_faults] faults[first_few $tie_faults])"
result [expr {[llength $open_faults] == 0}] "spare outputs and antenna diodes left open ([llength $open_faults]\
    connected[first_few $open_faults])"
result [expr {[llength $flop_faults] == 0}] "spare flops with CLK, D, SCD and SCE low, RESET_B high and Q open\
    ([llength $flop_faults] faults[first_few $flop_faults])"
if {$used_file ne ""} {
    result [expr {[llength $used_faults] == 0}] "spares in use with every input driven and every output loaded\
        ($used_found in use, [llength $used_faults] faults[first_few $used_faults])"
}

# Against the list that the spare stage wrote beside its layout
set list_file [expr {[info exists ::env(CHECK_SPARE_LIST)] ? $::env(CHECK_SPARE_LIST) : \
    "[file dirname $::env(CHECK_DEF)]/spares.tsv"}]
if {[catch {open $list_file} handle]} {
    result 0 "spare list $list_file read"
} else {
    set listed [dict create]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] name cell region x y
        dict set listed $name [list $cell [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    close $handle
    set changed {}
    dict for {name entry} $listed {
        lassign $entry cell x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name missing"
        } elseif {[[$inst getMaster] getName] ne $cell || [$inst getLocation] ne [list $x $y]} {
            lappend changed "$name moved or changed"
        }
    }
    foreach spare $spares {
        set name [[lindex $spare 0] getName]
        if {![dict exists $listed $name]} { lappend changed "$name not listed" }
    }
    result [expr {[dict size $listed] > 0 && [llength $changed] == 0}] "spares as listed in [file tail $list_file]\
        ([dict size $listed] listed, [llength $changed] differ[first_few $changed])"
}

# Scan
# Every chain is walked back from its scan_out pin through scan flops, lockup latches, buffers and inverters.
set chained [dict create]
set open_chains {}
set heads [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set steps 0
    while {$net ne "NULL" && [incr steps] < 100000} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            dict set chained [$inst getName] $index
            dict set heads $index $inst
            set pin SCD
        } elseif {[$master findMTerm GATE_N] ne "NULL"} {
            set pin D
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            set pin A
        } else {
            break
        }
        set net [[$inst findITerm $pin] getNet]
    }
    if {$driver eq "NULL" || ![string match "*dbBTerm*" $driver] || [$driver getName] ne "scan_in\[$index\]"} {
        lappend open_chains $index
    }
}
result [expr {[dict size $chained] > 0 && [llength $open_chains] == 0}] \
    "every chain runs from its scan_in to its scan_out pin ([dict size $chained] flops, [llength $open_chains]\
    open[first_few $open_chains])"

# Chain heads
# In func each scan_in keeps the demodulator's budget against the mean clk_core arrival, which leaves about 3 ns at
# 150 MHz. So every chain must start on a clk_core flop within 300 um of its scan_in pin, and never on a spare or on
# the first stage of a synchronizer.
set head_reach [expr {300 * $dbu}]

# The port that a clock pin leads back to in func, through buffers, inverters, clock gates and the functional input
# of the clock muxes
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            set pin A
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set pin CLK
        } elseif {[$master findMTerm A0] ne "NULL" && [$master findMTerm S] ne "NULL"} {
            set pin A0
        } else {
            break
        }
        set net [[$source findITerm $pin] getNet]
    }
    return none
}

# A first stage is a synchronizer flop (stage_q) whose D does not come, through buffers, from another one.
proc first_stage {inst} {
    if {![string match *stage_q* [$inst getName]]} { return 0 }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} { return 1 }
        set source [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$source getMaster] getName]]} {
            return [expr {![string match *stage_q* [$source getName]]}]
        }
        set net [[$source findITerm A] getNet]
    }
    return 1
}

foreach index [lsort -integer [dict keys $heads]] {
    set head [dict get $heads $index]
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lassign [centre $head] x y
    set distance [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]
    set clock [clock_port $head]
    set faults {}
    if {$clock ne "clk_core"} { lappend faults "clocked by $clock" }
    if {$distance > $head_reach} { lappend faults [format "beyond %.0f um" [um $head_reach]] }
    if {[string match spare_* [$head getName]]} { lappend faults "a spare" }
    if {[first_stage $head]} { lappend faults "a synchronizer's first stage" }
    result [expr {![llength $faults]}] [format "chain %d starts on %s, %s, %.0f um from scan_in\[%d\]%s" $index \
        [$head getName] $clock [um $distance] $index [expr {[llength $faults] ? " ([join $faults {, }])" : ""}]]
}

# The spare flops alone stay off the chains, since a later metal change may stitch them in. A spare flop in use is
# a register like any other.
set unchained {}
foreach register $registers {
    if {![dict exists $chained [$register getName]]} { lappend unchained [$register getName] }
}
set spare_flops 0
set spares_chained {}
foreach spare $spares {
    lassign $spare inst region group kind
    if {$kind ne "flop" || [in_use $inst]} continue
    incr spare_flops
    if {[dict exists $chained [$inst getName]]} { lappend spares_chained [$inst getName] }
}
result [expr {[llength $unchained] == 0 && [llength $spares_chained] == 0}] "every flop is on a chain but the\
    $spare_flops spare flops[expr {$used_file eq "" ? "" : " left"}] ([llength $registers] registers,\
    [llength $spares_chained] spares on a chain[first_few $spares_chained], [llength $unchained] others\
    off[first_few $unchained])"
set scan_en_ok 1
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]] && ![in_use $inst]} continue
    set net [[$inst findITerm SCE] getNet]
    set inversions 0
    set hops 0
    while {$net ne "NULL" && [$net getName] ne "scan_en" && $hops < 30} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq {} || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
            set net NULL
            break
        }
        if {$kind eq "inv"} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
        incr hops
    }
    if {$net eq "NULL" || [$net getName] ne "scan_en" || $inversions % 2} {
        set scan_en_ok 0
        puts "  [$inst getName]/SCE does not follow scan_en through buffers and inverter pairs"
        break
    }
}
result $scan_en_ok "every SCE but the spares' follows scan_en through buffers and inverter pairs"

if {$failures} {
    puts "CHECK FAIL: $failures failures"
    exit 1
}
puts "CHECK PASS"
