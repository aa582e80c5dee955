# Insertion delay, skew and trunk report of clk_core at one corner

set insertion_limit 2.7
set skew_limit 0.6
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} { set insertion_limit $::env(CLOCK_INSERTION_LIMIT) }
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} { set skew_limit $::env(CLOCK_SKEW_LIMIT) }
# A RAM's clock must come no later than the earliest of its read registers, and may lead them by what the skew limit
# leaves. CLOCK_RAM_LEAD asks for a lead of at least that much, to see the rule fail.
# A lead beyond 0.2 ns would take most of what the skew limit leaves.
set ram_lead_min 0.0
set ram_lead_max 0.2
if {[info exists ::env(CLOCK_RAM_LEAD)]} { set ram_lead_min $::env(CLOCK_RAM_LEAD) }

# One corner a session
# The limits hold at the slow corner, where the specification states them. The fast corner is reported alone.
set corner slow
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} { set corner $::env(CLOCK_CORNER) }
switch $corner {
    slow { set cell_tag slow_1p08V_125C; set ram_tag slow_1p08V_125C; set capacitance 1.12; set rc maximum }
    fast { set cell_tag fast_1p32V_m40C; set ram_tag fast_1p32V_m55C; set capacitance 0.88; set rc minimum }
    default { error "clock report: no corner $corner" }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_tag.lib
foreach ram $rams { read_liberty $kit/sg13g2_sram/lib/${ram}_$ram_tag.lib }

set layout $::env(CLOCK_REPORT_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach ram $rams { read_lef $kit/sg13g2_sram/lef/$ram.lef }
    read_def $layout
} else {
    read_db $layout
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics
# At this corner's RC: the given SPEF, or the routed layout extracted with the kit's rules and its capacitance scaled
# as sign-off takes the corner. An unrouted layout falls back to the placer's estimate, and the report says so.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
    set parasitics "read from [file tail $::env(CLOCK_REPORT_SPEF)]"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal [file rootname $layout]_clock_nominal.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    set scaled [file rootname $layout]_clock_$rc.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF"]
    close $file
    read_spef $scaled
    set parasitics "extracted, capacitance at [expr {round($capacitance * 100)}]%"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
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

proc arrival {iterm side} {
    get_property [get_pins [$iterm getName]] arrival_${side}_rise
}

# Clock network of clk_core
# Buffers, inverters, the clock mux and the clock gates are nodes of the tree, each standing for its output pin.
# Every other clock pin reached is a sink.
set port [$block findBTerm clk_core]
if {$port eq "NULL"} { error "clock report: no port clk_core" }
set children [dict create]
set sinks {}
set gate_of [dict create]
# Fine gates of register groups stand at the leaves, each behind the regional gate of its region, if any.
set fine_gates [dict create]
set queue [list [list [$port getNet] root ""]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net node gate
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq "sg13g2_mux2_2" && $pin ne "A0"} continue
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
            || $master eq "sg13g2_mux2_2" || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK")} {
            set out [output_net $inst]
            if {$out eq "NULL" || [llength [$out getITerms]] < 2} {
                error "clock report: [$inst getName] on the clk_core tree drives nothing"
            }
            set child [net_driver $out]
            set child_gate $gate
            if {$master eq "sg13g2_slgcp_1"} {
                if {[string match u_cg_* [$inst getName]]} {
                    set child_gate [$inst getName]
                } else {
                    dict lappend fine_gates [expr {$gate eq "" ? "ungated" : $gate}] $inst
                }
            }
            dict lappend children $node $child
            lappend queue [list $out $child $child_gate]
        } elseif {[get_property [get_pins [$iterm getName]] is_register_clock]} {
            lappend sinks $iterm
            dict lappend children $node $iterm
            dict set gate_of $iterm $gate
        } else {
            puts "clock report: warning: clk_core reaches [$iterm getName], which is no clock pin"
        }
    }
}
if {[llength $sinks] == 0} { error "clock report: clk_core reaches no clock pin" }

# Arrivals, late and early
set late [dict create]
set early [dict create]
foreach iterm $sinks {
    dict set late $iterm [arrival $iterm max]
    dict set early $iterm [arrival $iterm min]
}
dict for {node list} $children {
    if {$node eq "root"} continue
    dict set late $node [arrival $node max]
    dict set early $node [arrival $node min]
}

# Skew with shared-path credit
# At each node, the latest sink below one of its loads against the earliest below another, less the node's own
# difference of late and early arrival, which both paths share.
proc subtree {node} {
    global children late early best
    if {![dict exists $children $node]} {
        return [list [dict get $late $node] [dict get $early $node] $node $node]
    }
    set branches [lmap child [dict get $children $node] {subtree $child}]
    set credit [expr {$node eq "root" ? 0.0 : [dict get $late $node] - [dict get $early $node]}]
    foreach a $branches {
        foreach b $branches {
            if {$a eq $b} continue
            set skew [expr {[lindex $a 0] - [lindex $b 1] - $credit}]
            if {[lindex $best 0] eq "" || $skew > [lindex $best 0]} {
                set best [list $skew [lindex $a 2] [lindex $b 3]]
            }
        }
    }
    set latest [lindex [lsort -real -decreasing -index 0 $branches] 0]
    set earliest [lindex [lsort -real -increasing -index 1 $branches] 0]
    return [list [lindex $latest 0] [lindex $earliest 1] [lindex $latest 2] [lindex $earliest 3]]
}
set best [list "" "" ""]
lassign [subtree root] insertion first_early latest_sink earliest_sink
lassign $best skew skew_late skew_early

# Report
# The six gates are named, so that a gate that the walk misses fails the report.
set gates {u_cg_fe u_cg_h3 u_cg_h5 u_cg_out u_cg_h3_upd u_cg_h5_upd}
set regions [dict create]
foreach gate $gates { dict set regions $gate.u_icg {} }
dict set regions ungated {}
foreach iterm $sinks {
    set gate [dict get $gate_of $iterm]
    set region [expr {$gate eq "" ? "ungated" : $gate}]
    if {![dict exists $regions $region]} { error "clock report: clk_core passes the unexpected gate $gate" }
    dict lappend regions $region $iterm
}
set total 0.0
foreach iterm $sinks { set total [expr {$total + [dict get $late $iterm]}] }
set ram_pins [llength [lsearch -all [lmap iterm $sinks {[[$iterm getInst] getMaster] isBlock}] 1]]

puts "clk_core at the $corner corner, derates as the constraints set them, parasitics $parasitics"
puts "Constraints: [file tail $::env(CLOCK_REPORT_SDC)]"
puts ""
puts "Latency at each gate (ns)"
puts [format "  %-22s %8s %8s %8s %8s" gate CLK_late CLK_early GCLK_late GCLK_early]
foreach gate $gates {
    set inst [$block findInst $gate.u_icg]
    if {$inst eq "NULL" || ![llength [dict get $regions $gate.u_icg]]} {
        error "clock report: clk_core reaches no sink through $gate"
    }
    set clock_pin [$inst findITerm CLK]
    set gated_pin [$inst findITerm GCLK]
    puts [format "  %-22s %8.3f %8.3f %8.3f %8.3f" $gate [arrival $clock_pin max] [arrival $clock_pin min] \
        [arrival $gated_pin max] [arrival $gated_pin min]]
}
puts ""
puts "Spread of arrivals within each region (ns)"
puts [format "  %-22s %6s %8s %8s %8s %8s %8s" region sinks late_min late_max spread early_min early_max]
dict for {region members} $regions {
    if {![llength $members]} continue
    set late_values [lmap iterm $members {dict get $late $iterm}]
    set early_values [lmap iterm $members {dict get $early $iterm}]
    set low [tcl::mathfunc::min {*}$late_values]
    set high [tcl::mathfunc::max {*}$late_values]
    puts [format "  %-22s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" [lindex [split $region .] 0] [llength $members] \
        $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values]]
}
puts ""
puts "Fine gates at the leaves, by region (ns)"
puts [format "  %-22s %6s %6s %8s %8s %8s" region gates sinks CLK_late GCLK_late GCLK_early]
set fine_sinks_most 0
dict for {region members} $fine_gates {
    set counts [lmap inst $members {expr {[llength [[output_net $inst] getITerms]] - 1}}]
    set fine_sinks_most [expr {max($fine_sinks_most, [tcl::mathfunc::max {*}$counts])}]
    set clock_late [lmap inst $members {arrival [$inst findITerm CLK] max}]
    set gated_late [lmap inst $members {arrival [$inst findITerm GCLK] max}]
    set gated_early [lmap inst $members {arrival [$inst findITerm GCLK] min}]
    puts [format "  %-22s %6d %6d %8s %8s %8s" [lindex [split $region .] 0] [llength $members] \
        [tcl::mathfunc::max {*}$counts] \
        [format "%.3f-%.3f" [tcl::mathfunc::min {*}$clock_late] [tcl::mathfunc::max {*}$clock_late]] \
        [format "%.3f-%.3f" [tcl::mathfunc::min {*}$gated_late] [tcl::mathfunc::max {*}$gated_late]] \
        [format "%.3f-%.3f" [tcl::mathfunc::min {*}$gated_early] [tcl::mathfunc::max {*}$gated_early]]]
}
puts [format "Fine gates: %d, at most %d sinks behind one" [llength [concat {*}[dict values $fine_gates]]] \
    $fine_sinks_most]
puts ""
puts [format "Clock pins: %d, of which RAM pins: %d" [llength $sinks] $ram_pins]
puts [format "Mean late arrival: %.3f ns" [expr {$total / [llength $sinks]}]]
puts [format "Insertion delay: %.3f ns at %s (limit %.3f)" $insertion [$latest_sink getName] $insertion_limit]
puts [format "Skew: %.3f ns, %s late against %s early (limit %.3f)" $skew [$skew_late getName] \
    [$skew_early getName] $skew_limit]

# RAM clocks against their read registers
# Each data output pin is followed through buffers and inverters to the registers that take it. The RAM's clock pins
# are compared, late against late, with the earliest of those registers.
proc read_registers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    lappend nets [output_net $cell]
                } elseif {[[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                    dict set found [$cell getName] [$cell findITerm CLK]
                }
            }
        }
    }
    return [dict values $found]
}

puts ""
puts "RAM clocks against their read registers, late arrivals (ns)"
puts [format "  %-22s %6s %8s %9s %9s %7s" RAM registers RAM_clock first_reg last_reg lead]
set ram_failures {}
set ram_count 0
set ram_insts {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && $inst ni $ram_insts} { lappend ram_insts $inst }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ram_insts] {
    incr ram_count
    set ram_clock 0.0
    foreach iterm $sinks {
        if {[$iterm getInst] eq $inst} { set ram_clock [expr {max($ram_clock, [dict get $late $iterm])}] }
    }
    set registers [read_registers $inst]
    if {![llength $registers]} {
        lappend ram_failures "[$inst getName] has no read register"
        continue
    }
    set register_late [lmap iterm $registers {arrival $iterm max}]
    set first [tcl::mathfunc::min {*}$register_late]
    set lead [expr {$first - $ram_clock}]
    puts [format "  %-22s %6d %8.3f %9.3f %9.3f %7.3f" [string map {.u_mem ""} [$inst getName]] [llength $registers] \
        $ram_clock $first [tcl::mathfunc::max {*}$register_late] $lead]
    if {$lead > $ram_lead_max + 1e-6} {
        lappend ram_failures [format "%s leads its first read register by %.3f ns (at most %.3f)" [$inst getName] \
            $lead $ram_lead_max]
    }
    if {$lead < $ram_lead_min - 1e-6} {
        lappend ram_failures [format "%s clocked %.3f ns after its first read register (lead at least %.3f)" \
            [$inst getName] [expr {-$lead}] $ram_lead_min]
    }
}
if {$ram_count == 0} { lappend ram_failures "no RAM clock pin on clk_core" }

# Sinks that a metal change added, by instance or pin (CLOCK_NEW_SINKS)
# Each must be a clock pin that the walk reached, and its leaf net and the cell driving that net are named.
set new_sinks [expr {[info exists ::env(CLOCK_NEW_SINKS)] ? $::env(CLOCK_NEW_SINKS) : ""}]
set unreached {}
if {[llength $new_sinks]} {
    puts ""
    puts "New sinks"
}
foreach name $new_sinks {
    set found {}
    foreach iterm $sinks {
        if {$name in [list [$iterm getName] [[$iterm getInst] getName]]} { lappend found $iterm }
    }
    if {![llength $found]} {
        lappend unreached $name
        puts "  $name: reached by no clk_core path"
        continue
    }
    foreach iterm $found {
        set leaf [$iterm getNet]
        set driver [net_driver $leaf]
        set buffer [expr {$driver eq "NULL" ? "the port" : \
            "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
        set gate [dict get $gate_of $iterm]
        puts [format "  %s: late %.3f ns, early %.3f ns, leaf net %s with %d sinks, driven by %s, %s" \
            [$iterm getName] [dict get $late $iterm] [dict get $early $iterm] [$leaf getName] \
            [expr {[llength [$leaf getITerms]] - 1}] $buffer [expr {$gate eq "" ? "ungated" : "behind $gate"}]]
    }
}
if {[llength $unreached]} {
    puts "FAIL: new sinks that clk_core does not reach: [join $unreached {, }]"
    exit 1
}

if {$corner ne "slow"} {
    puts "Limits not applied: they hold at the slow corner"
    exit 0
}
set failed 0
if {$insertion > $insertion_limit} {
    puts "FAIL: insertion delay over its limit"
    set failed 1
}
if {$skew > $skew_limit} {
    puts "FAIL: skew over its limit"
    set failed 1
}
foreach failure $ram_failures {
    puts "FAIL: $failure"
    set failed 1
}
if {!$failed} { puts "PASS" }
exit $failed
