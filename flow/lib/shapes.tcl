# Geometry of the L-shaped core: notch, rows, blockages and pins

# The notch is the die's south-west quarter, as {x0 y0 x1 y1} in database units.
proc notch_box {} {
    set die [[block] getDieArea]
    list [$die xMin] [$die yMin] [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
}

proc notch_overlaps {x0 y0 x1 y1} {
    lassign [notch_box] nx0 ny0 nx1 ny1
    expr {$x0 < $nx1 && $nx0 < $x1 && $y0 < $ny1 && $ny0 < $y1}
}

# Rows that reach into the notch, or lie within margin above it, are cut back to start at its east edge.
proc cut_rows_at_notch {margin} {
    lassign [notch_box] nx0 ny0 nx1 ny1
    set top [expr {$ny1 + [to_dbu $margin]}]
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {!([$box xMin] < $nx1 && [$box yMin] < $top)} continue
        set site [$row getSite]
        set width [$site getWidth]
        set first [expr {int(ceil(double($nx1 - [$box xMin]) / $width))}]
        set count [expr {[$row getSiteCount] - $first}]
        set name [$row getName]
        set origin [expr {[$box xMin] + $first * $width}]
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$count > 0} {
            odb::dbRow_create [block] $name $site $origin $y $orient HORIZONTAL $count $width
        }
    }
}

proc block_notch {} {
    lassign [notch_box] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create [block] $x0 $y0 $x1 $y1]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        odb::dbObstruction_create [block] $layer $x0 $y0 $x1 $y1
    }
}

# On each layer that has pins along one of the notch's inner edges, the notch obstruction is cut back by clearance
# beside the span of those pins. Each layer may carry pins on one notch edge only.
proc clear_notch_pins {clearance} {
    lassign [notch_box] x0 y0 x1 y1
    set gap [to_dbu $clearance]
    set spans [dict create]
    foreach bterm [[block] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box yMin] == $y1 && [$box xMax] <= $x1} {
                    set edge north
                    set along [list [$box xMin] [$box xMax]]
                } elseif {[$box xMin] == $x1 && [$box yMax] <= $y1} {
                    set edge east
                    set along [list [$box yMin] [$box yMax]]
                } else {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {[dict exists $spans $layer] && [lindex [dict get $spans $layer] 0] ne $edge} {
                    flow_fail "$layer has pins on both inner edges of the notch"
                }
                if {[dict exists $spans $layer]} {
                    lassign [dict get $spans $layer] edge low high
                    lassign $along from to
                    set along [list [expr {min($low, $from)}] [expr {max($high, $to)}]]
                }
                dict set spans $layer [list $edge {*}$along]
            }
        }
    }

    dict for {layer_name span} $spans {
        lassign $span edge low high
        set low [expr {$low - $gap}]
        set high [expr {$high + $gap}]
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        foreach obstruction [[block] getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 \
                && [$box yMax] == $y1} {
                odb::dbObstruction_destroy $obstruction
            }
        }
        if {$edge eq "north"} {
            set pieces [list [list $x0 $y0 $x1 [expr {$y1 - $gap}]] \
                [list $x0 [expr {$y1 - $gap}] $low $y1] [list $high [expr {$y1 - $gap}] $x1 $y1]]
        } else {
            set pieces [list [list $x0 $y0 [expr {$x1 - $gap}] $y1] \
                [list [expr {$x1 - $gap}] $y0 $x1 $low] [list [expr {$x1 - $gap}] $high $x1 $y1]]
        }
        foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} { odb::dbObstruction_create [block] $layer $px0 $py0 $px1 $py1 }
        }
    }
}

# Lower-left corner and orientation in microns; MX keeps the footprint, so the corner is the same for both.
proc place_ram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc ram_halo {inst halo} {
    set box [$inst getBBox]
    set h [to_dbu $halo]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
        [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# Ports in order along one edge. The pin shape lies inside the L and touches the edge; side names the way the
# edge faces.
proc place_ports {ports side from to fixed layer} {
    set count [llength $ports]
    if {$count == 0} return
    set layer_object [[[ord::get_db] getTech] findLayer $layer]
    set width [to_um [$layer_object getWidth]]
    set depth [expr {max(4 * $width, 1.0)}]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set pitch [expr {$side in {north south} ? 0.48 : 0.42}]
    set index 0
    foreach port $ports {
        set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
        switch $side {
            north { set box [list [expr {$along - $width / 2}] [expr {$fixed - $depth}] [expr {$along + $width / 2}] $fixed] }
            south { set box [list [expr {$along - $width / 2}] $fixed [expr {$along + $width / 2}] [expr {$fixed + $depth}]] }
            east  { set box [list [expr {$fixed - $depth}] [expr {$along - $width / 2}] $fixed [expr {$along + $width / 2}]] }
            west  { set box [list $fixed [expr {$along - $width / 2}] [expr {$fixed + $depth}] [expr {$along + $width / 2}]] }
        }
        set bterm [[block] findBTerm $port]
        if {$bterm eq "NULL"} { flow_fail "no port $port" }
        foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
        set pin [odb::dbBPin_create $bterm]
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $pin $layer_object [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
        $pin setPlacementStatus FIRM
        incr index
    }
}

# Port names of a bus, most significant bit first
proc bus {name high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend names "$name\[$bit\]" }
    return $names
}
