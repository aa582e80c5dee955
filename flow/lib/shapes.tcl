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
