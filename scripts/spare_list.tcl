# Spare-cell list of a layout: instance, cell, region and lower-left corner in um

proc write_spare_list {path} {
    set block [[[ord::get_db] getChip] getBlock]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set lines {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_([a-z0-9]+)_\d+_} $name -> region]} continue
        lassign [$inst getLocation] x y
        lappend lines [format "%s\t%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] $region \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set file [open $path w]
    puts $file "instance\tcell\tregion\tx_um\ty_um"
    foreach line [lsort $lines] { puts $file $line }
    close $file
    return [llength $lines]
}

# Run on its own, the script reads SPARE_LAYOUT (a database, or a DEF with SPARE_LEFS) and writes SPARE_LIST.
if {[info exists ::env(SPARE_LAYOUT)]} {
    foreach name {SPARE_LAYOUT SPARE_LIST} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "spare_list: FAIL $name is not set"
            exit 1
        }
    }
    set layout $::env(SPARE_LAYOUT)
    if {![file exists $layout]} {
        puts "spare_list: FAIL missing $layout"
        exit 1
    }
    if {[file extension $layout] eq ".def"} {
        foreach lef [expr {[info exists ::env(SPARE_LEFS)] ? $::env(SPARE_LEFS) : ""}] { read_lef $lef }
        read_def $layout
    } else {
        read_db $layout
    }
    set count [write_spare_list $::env(SPARE_LIST)]
    if {$count == 0} {
        puts "spare_list: FAIL $layout holds no spare cells"
        exit 1
    }
    puts "spare_list: $count spare cells of [file tail $layout] in $::env(SPARE_LIST)"
}
