# Floorplan and scan targets on a placed DEF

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
set flops 0
set plain_flops {}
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
    if {[string match sg13g2_sdf* [$master getName]]} { incr flops }
    if {[regexp {^sg13g2_df} [$master getName]]} { lappend plain_flops [$inst getName] }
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

# Scan
# An ECO may add plain flops that the specification names (CHECK_PLAIN_FLOPS, glob patterns), and no others.
set allowed_plain [expr {[info exists ::env(CHECK_PLAIN_FLOPS)] ? $::env(CHECK_PLAIN_FLOPS) : ""}]
set unlisted {}
foreach name $plain_flops {
    set listed 0
    foreach pattern $allowed_plain {
        if {[string match $pattern [string map {\\ ""} $name]]} { set listed 1 }
    }
    if {!$listed} { lappend unlisted $name }
}
result [expr {[llength $unlisted] == 0}] "every flop is a scan flop but those listed ($flops scan, [llength $plain_flops] plain, [llength $unlisted] unlisted)"
set scan_en_ok 1
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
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
result $scan_en_ok "every SCE follows scan_en through buffers and inverter pairs"

if {$failures} {
    puts "CHECK FAIL: $failures failures"
    exit 1
}
puts "CHECK PASS"
