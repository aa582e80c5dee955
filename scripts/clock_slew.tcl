# Slew at every pin of the clock networks, at one corner and in one mode

# One corner and one mode a session
# With several modes or corners loaded, the timer reports the worst slew of them all at every pin.
foreach name {CLOCK_SLEW_LAYOUT CLOCK_SLEW_CORNER CLOCK_SLEW_SPEF CLOCK_SLEW_SDC CLOCK_SLEW_MODE CLOCK_SLEW_PINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_slew: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set grade [expr {[info exists ::env(CLOCK_SLEW_GRADE)] ? $::env(CLOCK_SLEW_GRADE) : ""}]
set run [string trim "$corner $mode $grade"]
switch $corner {
    slow { set cell_tag slow_1p08V_125C; set ram_tag slow_1p08V_125C }
    typ { set cell_tag typ_1p20V_25C; set ram_tag typ_1p20V_25C }
    fast { set cell_tag fast_1p32V_m40C; set ram_tag fast_1p32V_m55C }
    default {
        puts "clock_slew: FAIL $run: no corner $corner"
        exit 1
    }
}
foreach file [list $::env(CLOCK_SLEW_LAYOUT) $::env(CLOCK_SLEW_SPEF) $::env(CLOCK_SLEW_SDC)] {
    if {![file readable $file]} {
        puts "clock_slew: FAIL $run: cannot read $file"
        exit 1
    }
}

# Libraries and layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_tag.lib
foreach ram $rams { read_liberty $kit/sg13g2_sram/lib/${ram}_$ram_tag.lib }

set layout $::env(CLOCK_SLEW_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach ram $rams { read_lef $kit/sg13g2_sram/lef/$ram.lef }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SLEW_SPEF)

# Limit on the clock paths, as the timer holds it
# The constraints are written back out and their set_max_transition lines on clocks are read, so a limit set in a
# loop or through a variable counts as well. A line without -data_path limits the clock network.
set written [file rootname $::env(CLOCK_SLEW_PINS)].written.sdc
write_sdc $written
set file [open $written]
set text [read $file]
close $file
set limits [dict create]
foreach line [split $text \n] {
    if {![string match "set_max_transition *" $line] || [string first "get_clocks" $line] < 0} continue
    if {[string first "-data_path" $line] >= 0 && [string first "-clock_path" $line] < 0} continue
    set value ""
    foreach word [split $line] {
        if {[string is double -strict $word]} {
            set value $word
            break
        }
    }
    if {$value eq "" || ![regexp {\[get_clocks \{?([^\]\}]*)} $line -> names]} {
        puts "clock_slew: FAIL $run: cannot read the written constraint: $line"
        exit 1
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} { dict set limits $name $value }
    }
}

# Clock networks, traced from each clock's source
# The trace passes through buffers, inverters, clock muxes and any other logic, and through clock gates from CLK to
# GCLK. It ends at the clock pins of registers, latches and RAMs. A cell whose output the timer sees without a clock
# (a mux input that case analysis deselects) ends the trace at its input pin.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

proc has_clock {name} {
    expr {[llength [get_property [get_pins $name] clocks]] > 0}
}

# The functional clock port behind a clock mux, followed back from its A0 input through buffers
proc mux_source {inst} {
    set net [[$inst findITerm A0] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set hub_gates {u_cg_fe u_cg_h3 u_cg_h5 u_cg_out u_cg_h3_upd u_cg_h5_upd}

# Each pin is {name kind region}, or {name inst} while its cell's kind is open. Each cell on the tree is kept as
# {kind region parent fanout}.
set pins {}
set cells [dict create]
set blocked {}
set data_loads {}
set clock_sources [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL"} {
            puts "clock_slew: FAIL $run: clock [get_name $clock] has the source [get_full_name $source], which is no port"
            exit 1
        }
        dict set clock_sources [$port getName] [get_name $clock]
    }
}
if {![dict size $clock_sources]} {
    puts "clock_slew: FAIL $run: the constraints define no clock"
    exit 1
}

set queue {}
dict for {port clock} $clock_sources {
    lappend pins [list $port "clock port" $clock]
    set net [[$block findBTerm $port] getNet]
    foreach iterm [loads $net] { lappend queue [list $iterm $clock 0 NULL] }
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item iterm region muxed parent
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    set name [$iterm getName]
    if {[$master isBlock]} {
        if {[get_property [get_pins $name] is_register_clock]} {
            lappend pins [list $name "RAM clock pin" $region]
        } else {
            lappend data_loads $name
        }
        continue
    }
    if {[string match sg13g2_*lgcp_* $cell]} {
        if {$pin ne "CLK"} {
            lappend data_loads $name
            continue
        }
        set kind "fine gate"
        if {[regexp {^(u_cg_[a-z0-9_]+)\.u_icg$} [$inst getName] -> gate] && $gate in $hub_gates} {
            set kind "hub gate"
            set region $region/$gate
        }
    } elseif {[$master isSequential]} {
        if {![get_property [get_pins $name] is_register_clock]} {
            lappend data_loads $name
        } elseif {[string match sg13g2_dl* $cell]} {
            lappend pins [list $name "latch" $region]
        } else {
            lappend pins [list $name "register" $region]
        }
        continue
    } elseif {[string match sg13g2_mux* $cell]} {
        set kind "clock mux"
        set source [mux_source $inst]
        if {$source ne ""} { set region $source }
        set muxed 1
    } else {
        set kind [expr {$muxed ? "buffer" : "port buffer"}]
    }
    set out [output_iterm $inst]
    if {$out eq "NULL" || ![has_clock [$out getName]]} {
        lappend blocked $name
        continue
    }
    if {[dict exists $cells $inst]} {
        puts "clock_slew: FAIL $run: [$inst getName] is reached twice, so the clock network has a loop or reconvergence"
        exit 1
    }
    set next [loads [$out getNet]]
    dict set cells $inst [list $kind $region $parent [llength $next]]
    lappend pins [list $name $inst] [list [$out getName] $inst]
    foreach load $next { lappend queue [list $load $region $muxed $inst] }
}

# Kinds of the buffers after the muxes
# Those on the way from a mux to a hub gate form the trunk. Those on the single chain from a hub gate to the first
# net with several loads form its branch, whatever padding it holds. Every other one is a tree buffer.
dict for {inst record} $cells {
    lassign $record kind region parent fanout
    if {$kind ne "buffer"} continue
    set kind "tree buffer"
    set chain 1
    for {set up $parent} {$up ne "NULL"} {set up [lindex [dict get $cells $up] 2]} {
        lassign [dict get $cells $up] up_kind up_region up_parent up_fanout
        if {$up_kind eq "hub gate"} {
            if {$chain} { set kind "branch buffer" }
            break
        }
        if {$up_fanout > 1} { set chain 0 }
    }
    dict set cells $inst [lreplace $record 0 0 $kind]
}
dict for {inst record} $cells {
    if {[lindex $record 0] ne "hub gate"} continue
    for {set up [lindex $record 2]} {$up ne "NULL"} {set up [lindex [dict get $cells $up] 2]} {
        if {[lindex [dict get $cells $up] 0] eq "tree buffer"} {
            dict set cells $up [lreplace [dict get $cells $up] 0 0 "trunk buffer"]
        }
    }
}
set pins [lmap entry $pins {
    if {[llength $entry] == 2} {
        lassign [dict get $cells [lindex $entry 1]] kind region
        list [lindex $entry 0] $kind $region
    } else {
        set entry
    }
}]

# Slew at every pin, the larger of rise and fall at the late side
set measured {}
foreach entry $pins {
    lassign $entry name kind region
    if {$kind eq "clock port"} {
        set object [get_ports $name]
    } else {
        set object [get_pins $name]
    }
    set rise [get_property $object slew_max_rise]
    set fall [get_property $object slew_max_fall]
    set clocks [lmap clock [get_property $object clocks] {get_name $clock}]
    if {$kind eq "clock port"} { set clocks [list $region] }
    if {![llength $clocks]} {
        puts "clock_slew: FAIL $run: the timer sees no clock at $name, which the trace reached"
        exit 1
    }
    set limit ""
    foreach clock $clocks {
        if {![dict exists $limits $clock]} {
            puts "clock_slew: FAIL $run: the constraints set no clock-path transition limit on $clock"
            exit 1
        }
        set value [dict get $limits $clock]
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
    set edge [expr {$rise >= $fall ? "rise" : "fall"}]
    lappend measured [list $name $kind $region [expr {max($rise, $fall)}] $edge $rise $fall $limit]
}
set measured [lsort -real -decreasing -index 3 $measured]

set file [open $::env(CLOCK_SLEW_PINS) w]
puts $file "# $run: pin, kind, region, worst slew (ns), its edge, rise, fall, limit"
foreach entry $measured { puts $file [join $entry \t] }
close $file

# Report
# The list is sorted by slew, so the first pin of each group is its worst.
proc group_by {measured index} {
    set groups [dict create]
    foreach entry $measured { dict lappend groups [lindex $entry $index] $entry }
    return $groups
}

set kinds {"clock port" "port buffer" "clock mux" "trunk buffer" "hub gate" "branch buffer" "tree buffer" "fine gate"
    "register" "latch" "RAM clock pin"}
set count [llength $measured]
set over {}
foreach entry $measured {
    if {[lindex $entry 3] > [lindex $entry 7] + 1e-6} { lappend over $entry }
}
set limit_text [join [lmap value [lsort -real -unique [dict values $limits]] {format %.3f $value}] /]
if {$count} {
    lassign [lindex $measured 0] worst_pin worst_kind worst_region worst worst_edge
    puts [format "%s: %d pins, worst %.3f ns (%s) at %s, %s, limit %s ns, %d over" $run $count $worst $worst_edge \
        $worst_pin $worst_kind $limit_text [llength $over]]
}
puts "Constraints: [file tail $::env(CLOCK_SLEW_SDC)], parasitics: [file tail $::env(CLOCK_SLEW_SPEF)]"
puts "Clock-path transition limits: [join [lmap {clock value} $limits {format "%s %.3f ns" $clock $value}] {, }]"

puts ""
puts "Worst pin of each kind (ns)"
puts [format "  %-14s %6s %6s %7s %7s  %s" kind pins over worst limit pin]
set by_kind [group_by $measured 1]
set over_by_kind [group_by $over 1]
foreach kind $kinds {
    if {![dict exists $by_kind $kind]} continue
    set members [dict get $by_kind $kind]
    lassign [lindex $members 0] name - - slew edge - - limit
    set excess [expr {[dict exists $over_by_kind $kind] ? [llength [dict get $over_by_kind $kind]] : 0}]
    puts [format "  %-14s %6d %6d %7.3f %7.3f  %s (%s)" $kind [llength $members] $excess $slew $limit $name $edge]
}

puts ""
puts "Worst pin of each region (ns)"
puts [format "  %-20s %6s %6s %7s  %s" region pins over worst pin]
set by_region [group_by $measured 2]
set over_by_region [group_by $over 2]
foreach region [lsort [dict keys $by_region]] {
    set members [dict get $by_region $region]
    lassign [lindex $members 0] name kind - slew
    set excess [expr {[dict exists $over_by_region $region] ? [llength [dict get $over_by_region $region]] : 0}]
    puts [format "  %-20s %6d %6d %7.3f  %s, %s" $region [llength $members] $excess $slew $name $kind]
}

if {[llength $over]} {
    puts ""
    puts "Worst pins over the limit (ns)"
    foreach entry [lrange $over 0 9] {
        lassign $entry name kind region slew edge
        puts [format "  %7.3f %-5s %s (%s, %s)" $slew $edge $name $kind $region]
    }
}
if {[llength $blocked]} {
    puts ""
    puts "Trace ended at [llength $blocked] pins whose cell passes no clock in this mode, for example [lindex $blocked 0]"
}
if {[llength $data_loads]} {
    puts ""
    puts "Clock nets also reach [llength $data_loads] pins that are no clock pins and are not measured, for example\
        [lindex $data_loads 0]"
}

# Verdict
# The clock networks of this design hold every kind in both modes, and each hub gate must be reached.
set failures {}
if {!$count} { lappend failures "no clock pin reached" }
set missing {}
foreach kind $kinds {
    if {![dict exists $by_kind $kind]} { lappend missing $kind }
}
if {[llength $missing]} { lappend failures "no pin of the kinds [join $missing {, }]" }
foreach gate $hub_gates {
    if {![dict exists $by_region clk_core/$gate]} { lappend failures "nothing reached through $gate" }
}
if {[llength $over]} {
    lassign [lindex $over 0] name kind region slew edge rise fall limit
    lappend failures [format "%d pins over the limit, worst %.3f ns at %s (%s) against %.3f ns" [llength $over] \
        $slew $name $kind $limit]
}
if {[llength $failures]} {
    puts "clock_slew: FAIL $run: [join $failures {; }]"
    exit 1
}
puts [format "clock_slew: PASS %s: %d pins, worst %.3f ns at %s, limit %s ns" $run $count $worst $worst_pin \
    $limit_text]
exit 0
