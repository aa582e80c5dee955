# Timing scenes of the stages after placement: each mode at the slow and the fast corner

set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach ram $ram_cells { lappend fast_libs $kit/sg13g2_sram/lib/${ram}_fast_1p32V_m55C.lib }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }

# Scenes come before their constraints, so that the port budgets find each corner's clock arrivals.
proc define_scenes {modes} {
    foreach mode $modes {
        set_mode $mode
        define_scene slow_$mode -mode $mode -liberty $::slow_libs
        define_scene fast_$mode -mode $mode -liberty $::fast_libs
    }
}

proc read_mode_constraints {modes} {
    watch_queries
    foreach mode $modes {
        read_sdc -mode $mode [dict get [list func $::sdc_func shift $::sdc_shift] $mode]
    }
    if {[llength $::unmatched_queries]} {
        foreach query $::unmatched_queries { puts "  matches nothing: $query" }
        flow_fail "[llength $::unmatched_queries] constraint queries match nothing"
    }
}
