# Abstract of the block against the routed layout and the floorplan's own pin script

source flow/lib/env.tcl
source flow/lib/shapes.tcl
source flow/hre/config.tcl

proc fail {message} {
    puts "lef: FAIL $message"
    exit 1
}

foreach name {LEF_FILE LEF_LAYOUT LEF_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {LEF_FILE LEF_LAYOUT} {
    if {![file exists $::env($name)]} { fail "missing $::env($name)" }
}
if {[catch {read_db $::env(LEF_LAYOUT)} message]} { fail "cannot read $::env(LEF_LAYOUT): $message" }
if {[catch {read_lef $::env(LEF_FILE)} message]} { fail "cannot read $::env(LEF_FILE): $message" }
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { fail "no macro $top in [file tail $::env(LEF_FILE)]" }
set tech [[ord::get_db] getTech]
set failures {}
proc mismatch {message} { lappend ::failures $message }

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc area {rect} {
    lassign $rect x0 y0 x1 y1
    expr {max(0.0, double($x1 - $x0)) * max(0.0, double($y1 - $y0))}
}

proc clip {rect frame} {
    lassign $rect x0 y0 x1 y1
    lassign $frame fx0 fy0 fx1 fy1
    list [expr {max($x0, $fx0)}] [expr {max($y0, $fy0)}] [expr {min($x1, $fx1)}] [expr {min($y1, $fy1)}]
}

# Outline
# The die is W x H with W = 2H, where the floorplan settings fix it, less the notch of the floorplan's own notch_box.
set die [box_list [[block] getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set notch [notch_box]
if {$die_x0 != 0 || $die_y0 != 0} { mismatch "the die does not start at the origin" }
if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0} {
    mismatch "SIZE [to_um [$master getWidth]] BY [to_um [$master getHeight]], the layout's die is\
        [to_um [expr {$die_x1 - $die_x0}]] by [to_um [expr {$die_y1 - $die_y0}]]"
}
if {abs(($die_x1 - $die_x0) - 2 * ($die_y1 - $die_y0)) > 1} { mismatch "the die is not twice as wide as high" }
if {[info exists die_width]
    && ([to_dbu $die_width] != [$master getWidth] || [to_dbu $die_height] != [$master getHeight])} {
    mismatch "SIZE [to_um [$master getWidth]] BY [to_um [$master getHeight]], the floorplan's outline is $die_width by\
        $die_height"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} { mismatch "ORIGIN is $origin_x $origin_y" }
set l_area [expr {[area $die] - [area $notch]}]

# Obstructions by layer
set outline {}
set blocked [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rect [box_list $box]
    if {$layer eq "OVERLAP"} {
        lappend outline $rect
        continue
    }
    dict lappend blocked $layer $rect
}
set outline_area 0.0
foreach rect $outline {
    set outline_area [expr {$outline_area + [area $rect]}]
    if {[area [clip $rect $notch]] > 0} { mismatch "the OVERLAP outline covers part of the notch" }
    if {[area [clip $rect $die]] < [area $rect]} { mismatch "the OVERLAP outline leaves the die" }
}
if {abs($outline_area - $l_area) > 1.0} {
    mismatch [format "the OVERLAP outline covers %.0f um2, the L is %.0f um2" [expr {$outline_area / [dbu] / [dbu]}] \
        [expr {$l_area / [dbu] / [dbu]}]]
}

# Layers the layout uses: the signal layers of the flow and every layer of the supply grid
set layers [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set highest [lindex [split $signal_layers -] end]
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {[lsearch $layers $name] > [lsearch $layers $highest]} { set highest $name }
        }
    }
}
if {$highest eq "TopMetal2"} { mismatch "the layout draws supply wires on TopMetal2" }
set expected [lrange $layers 0 [lsearch $layers $highest]]

# Pins of the abstract, and the holes that they leave in the obstructions
set lef_pins [dict create]
set holes [dict create]
set clearance [to_dbu $notch_pin_clearance]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set rect [box_list $box]
            dict lappend lef_pins [$mterm getName] [list $layer {*}$rect]
            lassign $rect x0 y0 x1 y1
            dict lappend holes $layer [clip [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]] $die]
            if {[area [clip $rect $notch]] > 0} { mismatch "pin [$mterm getName] lies in the notch" }
        }
    }
}

dict for {layer rects} $blocked {
    if {$layer ni $expected} { mismatch "obstructions on $layer, which the layout leaves free" }
}
foreach layer $expected {
    if {![dict exists $blocked $layer]} {
        mismatch "no obstruction on $layer, which the layout uses"
        continue
    }
    set covered 0.0
    foreach rect [dict get $blocked $layer] {
        if {[area [clip $rect $notch]] > 0} { mismatch "an obstruction on $layer reaches into the notch" }
        if {[area [clip $rect $die]] < [area $rect]} { mismatch "an obstruction on $layer leaves the die" }
        set covered [expr {$covered + [area $rect]}]
    }
    set open 0.0
    if {[dict exists $holes $layer]} {
        foreach rect [dict get $holes $layer] {
            set open [expr {$open + [area $rect] - [area [clip $rect $notch]]}]
        }
    }
    if {abs($covered - ($l_area - $open)) > 0.001 * $l_area} {
        mismatch [format "obstructions cover %.0f um2 of %s, the L less the pin clearances is %.0f um2" \
            [expr {$covered / [dbu] / [dbu]}] $layer [expr {($l_area - $open) / [dbu] / [dbu]}]]
    }
}

# Pins of the layout: same names, directions and, for the supplies, the same shapes
set layout_pins [dict create]
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        mismatch "no pin $name in the abstract"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        mismatch "$name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the layout"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]] }
        }
        if {[lsort $shapes] ne [lsort [dict get $lef_pins $name]]} {
            mismatch "the abstract's $name shapes are not the layout's ([llength [dict get $lef_pins $name]] against\
                [llength $shapes])"
        }
    }
    dict set layout_pins $name 1
}
foreach mterm [$master getMTerms] {
    if {![dict exists $layout_pins [$mterm getName]]} { mismatch "pin [$mterm getName] is not in the layout" }
}

# Signal pins against the pin script
# The floorplan's pins.tcl runs here with place_ports recording each call, from the die and the RAMs of the layout.
set calls {}
rename place_ports place_ports_in_layout
proc place_ports {ports side from to fixed layer} { lappend ::calls [list $ports $side $from $to $fixed $layer] }
set width [to_um $die_x1]
set height [to_um $die_y1]
set h3_south $height
set h5_east 0.0
foreach inst [macros] {
    set box [$inst getBBox]
    if {[string match u_h3.* [$inst getName]]} { set h3_south [expr {min($h3_south, [to_um [$box yMin]])}] }
    if {[string match u_h5.* [$inst getName]]} { set h5_east [expr {max($h5_east, [to_um [$box xMax]])}] }
}
source flow/hre/pins.tcl

set corner_x [expr {$width / 2.0}]
set corner_y [expr {$height / 2.0}]
set placed [dict create]
set summary {}
foreach call $calls {
    lassign $call ports side from to fixed layer
    set edge ""
    foreach {edge_side line name} [list north $height "north edge" south 0.0 "south edge" east $width "east edge" \
        west $corner_x "notch's east edge" south $corner_y "notch's north edge"] {
        if {$side eq $edge_side && abs($fixed - $line) < 0.001} { set edge $name }
    }
    if {$edge eq ""} {
        mismatch "the pin script puts [llength $ports] pins on a $side side at $fixed um, which is no edge of the L"
        continue
    }
    set low [expr {min($from, $to) - 0.48}]
    set high [expr {max($from, $to) + 0.48}]
    set first ""
    set last ""
    foreach port $ports {
        dict set placed $port 1
        if {![dict exists $lef_pins $port]} continue
        foreach shape [dict get $lef_pins $port] {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer ne $layer} { mismatch "$port is on $shape_layer, the pin script puts it on $layer" }
            set line [to_dbu $fixed]
            set touches [dict get [list north [expr {$y1 == $line}] south [expr {$y0 == $line}] \
                east [expr {$x1 == $line}] west [expr {$x0 == $line}]] $side]
            if {!$touches} { mismatch "$port does not touch the $edge, where the pin script puts it" }
            set along [to_um [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]]
            if {$along < $low || $along > $high} {
                mismatch [format "%s lies at %.2f um along the %s, outside the pin script's %.2f to %.2f" \
                    $port $along $edge $from $to]
            }
            if {$first eq "" || $along < [lindex $first 1]} { set first [list $port $along] }
            if {$last eq "" || $along > [lindex $last 1]} { set last [list $port $along] }
        }
    }
    lappend summary [list $edge $layer [llength $ports] [lindex $first 1] [lindex $last 1] [lindex $first 0] \
        [lindex $last 0]]
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} { mismatch "the pin script places no pin [$bterm getName]" }
}

# Report
set out [open $::env(LEF_REPORT) w]
puts $out "Abstract [file tail $::env(LEF_FILE)] against [file tail $::env(LEF_LAYOUT)]"
puts $out [format "Outline: %.2f x %.2f um, notch %.2f x %.2f um at the south-west corner, L %.0f um2" \
    [to_um $die_x1] [to_um $die_y1] [to_um [lindex $notch 2]] [to_um [lindex $notch 3]] \
    [expr {$l_area / [dbu] / [dbu]}]]
puts $out "Obstructions on [join $expected {, }], with $notch_pin_clearance um clear round each pin"
puts $out "Pins by edge (um along the edge, from the west or the south)"
puts $out [format "  %-20s %-10s %5s %9s %9s  %s" edge layer pins from to ports]
foreach row $summary {
    lassign $row edge layer count from to first last
    puts $out [format "  %-20s %-10s %5d %9.2f %9.2f  %s to %s" $edge $layer $count $from $to $first $last]
}
foreach name {VDD VSS} {
    if {![dict exists $lef_pins $name]} continue
    set shapes [dict get $lef_pins $name]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    puts $out [format "  %-20s %-10s %5d  straps" "supply $name" $layers [llength $shapes]]
}
close $out
set file [open $::env(LEF_REPORT)]
puts -nonewline [read $file]
close $file

if {[llength $failures]} {
    foreach message [lrange $failures 0 19] { puts "  $message" }
    fail "[file tail $::env(LEF_FILE)] does not match the layout, mismatches: [llength $failures]"
}
puts "lef: PASS [file tail $::env(LEF_FILE)]: outline, notch, obstructions and [dict size $placed] signal pins"
