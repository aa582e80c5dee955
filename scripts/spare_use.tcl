# Spares of a layout changed in metal: the list of the spares left, and of those in use with their nets

proc spare_row {inst dbu} {
    regexp {^spare_([a-z0-9]+)_\d+_} [$inst getName] -> region
    lassign [$inst getLocation] x y
    format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $region \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# With a list of used spares, only the spares left are written.
proc write_spare_list {path {used {}}} {
    set block [[[ord::get_db] getChip] getBlock]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set lines {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_[a-z0-9]+_\d+_} $name] || $name in $used} continue
        lappend lines [spare_row $inst $dbu]
    }
    set file [open $path w]
    puts $file "instance\tcell\tregion\tx_um\ty_um"
    foreach line [lsort $lines] { puts $file $line }
    close $file
    return [llength $lines]
}

# Spares in use, with the net on each input and what each output drives
proc write_used_spares {path used} {
    set block [[[ord::get_db] getChip] getBlock]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set lines {}
    foreach name $used {
        set inst [$block findInst $name]
        set inputs {}
        set drives {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
            if {[$mterm getIoType] ne "OUTPUT"} {
                lappend inputs "[$mterm getName]=$net_name"
                continue
            }
            set loads {}
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {$other ne $iterm} { lappend loads [$other getName] }
                }
                foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
            }
            lappend drives "[$mterm getName]=$net_name ([expr {[llength $loads] ? [join $loads {, }] : "nothing"}])"
        }
        lappend lines "[spare_row $inst $dbu]\t[join $inputs { }]\t[join $drives { }]"
    }
    set file [open $path w]
    puts $file "instance\tcell\tregion\tx_um\ty_um\tinputs\tdrives"
    foreach line [lsort $lines] { puts $file $line }
    close $file
    return [llength $lines]
}

# Reads SPARE_LAYOUT (a database, or a DEF with SPARE_LEFS) and SPARES_USED (one instance a line), and writes
# SPARE_LIST with every spare, SPARE_LEFT_LIST with the spares left and SPARE_USED_LIST with those in use.
if {[info exists ::env(SPARE_LAYOUT)]} {
    foreach name {SPARE_LAYOUT SPARE_LIST} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "spare_use: FAIL $name is not set"
            exit 1
        }
    }
    set layout $::env(SPARE_LAYOUT)
    if {![file exists $layout]} {
        puts "spare_use: FAIL missing $layout"
        exit 1
    }
    if {[file extension $layout] eq ".def"} {
        foreach lef [expr {[info exists ::env(SPARE_LEFS)] ? $::env(SPARE_LEFS) : ""}] { read_lef $lef }
        read_def $layout
    } else {
        read_db $layout
    }

    set used {}
    if {![info exists ::env(SPARES_USED)] || $::env(SPARES_USED) eq ""} {
        puts "spare_use: FAIL SPARES_USED is not set"
        exit 1
    }
    if {[catch {open $::env(SPARES_USED)} handle]} {
        puts "spare_use: FAIL cannot read the used spares in $::env(SPARES_USED)"
        exit 1
    }
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} { lappend used [string trim $line] }
    }
    close $handle
    set used [lsort -unique $used]
    set unknown [lmap name $used {
        if {[regexp {^spare_[a-z0-9]+_\d+_} $name] && [[ord::get_db_block] findInst $name] ne "NULL"} continue
        set name
    }]
    if {![llength $used] || [llength $unknown]} {
        puts "spare_use: FAIL $::env(SPARES_USED) names [llength $used] spares, [llength $unknown] not in\
            [file tail $layout]: [join [lrange $unknown 0 2] {, }]"
        exit 1
    }

    set count [write_spare_list $::env(SPARE_LIST)]
    if {$count == 0} {
        puts "spare_use: FAIL $layout holds no spare cells"
        exit 1
    }
    foreach {name suffix} {SPARE_LEFT_LIST _left SPARE_USED_LIST _used} {
        set $name [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : \
            "[file rootname $::env(SPARE_LIST)]$suffix[file extension $::env(SPARE_LIST)]"}]
    }
    set left [write_spare_list $SPARE_LEFT_LIST $used]
    write_used_spares $SPARE_USED_LIST $used
    puts "spare_use: $count spare cells of [file tail $layout] in $::env(SPARE_LIST), $left left in $SPARE_LEFT_LIST,\
        [llength $used] in use in $SPARE_USED_LIST"
} else {
    puts "spare_use: FAIL SPARE_LAYOUT is not set"
    exit 1
}
