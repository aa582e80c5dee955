# Views for the top level, one corner a session

source flow/lib/env.tcl
source flow/lib/checks.tcl
source flow/lib/shapes.tcl
source flow/hre/config.tcl

# One corner a session
# With several corners loaded, the fast model takes the slow clock-to-output and hides hold misses at the top.
set corner [env_or VIEW_CORNER slow]
switch $corner {
    slow { set cell_tag slow_1p08V_125C; set ram_tag slow_1p08V_125C; set capacitance 1.12 }
    typ  { set cell_tag typ_1p20V_25C;   set ram_tag typ_1p20V_25C;   set capacitance 1.0 }
    fast { set cell_tag fast_1p32V_m40C; set ram_tag fast_1p32V_m55C; set capacitance 0.88 }
    default { flow_fail "no corner $corner" }
}
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_tag.lib]
foreach ram $ram_cells { lappend libs $kit/sg13g2_sram/lib/${ram}_$ram_tag.lib }
foreach lib $libs { read_liberty $lib }

set layout [env_or VIEW_DB $build_dir/8_recover.odb]
read_db $layout
set layout_name [file tail $layout]
set views_dir $build_dir/views
file mkdir $views_dir

# Speed grades, each with its clk_core and clk_adc periods in ns
set grades [env_or VIEW_GRADES ""]
if {![llength $grades] || [llength $grades] % 3} { flow_fail "VIEW_GRADES gives no name and two periods of each grade" }

# Scenes
# The flow's modes give the mean clock arrivals, with a functional mode for each grade. Each grade's hand-off mode is
# timed from the file written below, and its timing model is written from it.
set modes shift
foreach {grade core_period adc_period} $grades { lappend modes func_$grade handoff_$grade }
foreach mode $modes {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libs
}

# Parasitics
# The kit's reference rules give one nominal model. Its min and max rule files come from another extractor and give
# 2.2 to 2.8 times the wire capacitance of the nominal rules on this layout, so the slow and fast files scale the
# nominal extraction as sign-off does, and say in their header that they are estimates.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal $views_dir/${top}_$corner.nominal.spef
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
if {$capacitance == 1.0} {
    set note "// $top, $corner corner: extracted from $layout_name with the kit's nominal rules ([file tail $rules])"
} else {
    set note "// $top, $corner corner: ESTIMATE. The nominal extraction of $layout_name with the kit's rules\
        ([file tail $rules]), every capacitance scaled by $capacitance through *C_UNIT"
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $capacitance PF\n" text]} {
        flow_fail "no *C_UNIT 1 PF in $nominal"
    }
}
set spef $views_dir/${top}_$corner.spef
set file [open $spef w]
puts -nonewline $file [regsub {\n} $text "\n$note\n"]
close $file
read_spef $spef

# Flow constraints without driving cells
# The mean arrivals are taken from our clock pins, as the hand-off files leave the driving cells out. With them, every
# arrival would carry the delay of the driving cell on the clock port.
set ::clock_tree_built 1
set flow_modes [list shift $sdc_shift {} {}]
foreach {grade core_period adc_period} $grades { lappend flow_modes func_$grade $sdc_func $core_period $adc_period }
foreach {mode source core_period adc_period} $flow_modes {
    # The functional constraints take the grade's periods from these variables before the environment.
    if {$core_period ne ""} {
        set ::CORE_PERIOD $core_period
        set ::ADC_PERIOD $adc_period
    }
    set file [open $source]
    set lines [split [read $file] "\n"]
    close $file
    set copy $views_dir/${top}_${mode}_$corner.undriven.sdc
    set file [open $copy w]
    puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $file
    read_sdc -mode $mode $copy
    file delete $copy
}

# Hand-off constraints
# The flow's files count port budgets from the mean clock arrival through sign-off's helper, which the top level
# cannot run. Each budget is written here against the clock edge at our port, with this corner's mean arrival
# resolved to a number, and the driving cells are left out. The functional file reads its periods from the
# environment, and each grade's copy sets them instead.
proc write_handoff_constraints {source mode target grade periods} {
    set file [open $source]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file

    set joined {}
    set command {}
    foreach line $lines {
        lappend command $line
        if {[info complete [join $command "\n"]]} {
            lappend joined [join $command "\n"]
            set command {}
        }
    }
    if {[llength $command]} { flow_fail "[file tail $source] ends inside a command" }
    set lines $joined

    set origins [dict create]
    foreach line $lines {
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            dict set origins $name $clock
        }
    }
    set_mode $mode
    set arrivals [dict create]
    dict for {name clock} $origins {
        dict set arrivals $clock [format %.4f [mean_clock_arrival $clock $mode]]
    }

    set out [list [lindex $lines 0] "# Hand-off constraints of $::layout_name at the $::corner corner for the\
        $grade MHz speed grade, written by the flow from [file tail $source]"]
    foreach line [lrange $lines 1 end] {
        if {[regexp {::env\(} $line]} {
            if {![dict size $periods]} { flow_fail "[file tail $source] reads the environment" }
            while {[string match "#*" [lindex $out end]]} { set out [lrange $out 0 end-1] }
            lappend out "# Speed grade $grade MHz"
            dict for {name value} $periods { lappend out "set $name $value" }
        } elseif {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            lappend out "# Mean register arrivals at the $::corner corner (ns), from which the port budgets count"
            dict for {clock time} $arrivals { lappend out "set ${clock}_arrival $time" }
        } elseif {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
            continue
        } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
            lappend out "# The driving cells are left out. The top level's own drivers take their place, and a" \
                "# driving cell on a clock port would count into every arc of the timing model."
        } elseif {[regexp {^(\s*set_(input|output)_delay\s+-(?:max|min)\s+)(\S+)\s+\{\*\}\$(\w+)\s+(.*)$} $line \
                -> head direction value name ports]} {
            if {![dict exists $origins $name]} { flow_fail "[file tail $source]: no mean arrival for \$$name" }
            set clock [dict get $origins $name]
            set sign [expr {$direction eq "input" ? "+" : "-"}]
            lappend out "$head\[expr {$value $sign \$${clock}_arrival}\] -clock $clock $ports"
        } else {
            lappend out $line
        }
    }

    set text [join $out "\n"]
    foreach leftover {{^\s*source\s} {at_mean_arrival} {mean_clock_arrival} {\{\*\}\$} {::env\(}} {
        if {[regexp -line $leftover $text]} { flow_fail "[file tail $source]: '$leftover' left in $target" }
    }
    set file [open $target w]
    puts $file $text
    close $file
    dict for {clock time} $arrivals { puts "views: $::corner $mode mean arrival $clock $time ns" }
}

# Hand-off constraints and timing model of each grade
# The files of a grade carry its name, so that a top level cannot take one grade's model with the other's constraints.
foreach {grade core_period adc_period} $grades {
    set sdc_handoff_func $views_dir/${top}_${grade}_func_$corner.sdc
    write_handoff_constraints $sdc_func func_$grade $sdc_handoff_func $grade \
        [dict create CORE_PERIOD $core_period ADC_PERIOD $adc_period]
    write_handoff_constraints $sdc_shift shift $views_dir/${top}_${grade}_shift_$corner.sdc $grade {}

    watch_queries
    read_sdc -mode handoff_$grade $sdc_handoff_func
    if {[llength $::unmatched_queries]} {
        foreach query $::unmatched_queries { puts "  matches nothing: $query" }
        flow_fail "[llength $::unmatched_queries] queries of the hand-off constraints match nothing"
    }
    set_mode handoff_$grade
    foreach {clock period} [list clk_core $core_period clk_adc $adc_period] {
        set read_period [get_property [get_clocks $clock] period]
        if {abs($read_period - $period) > 1e-6} {
            flow_fail "[file tail $sdc_handoff_func] gives $clock a period of $read_period ns, the grade $period ns"
        }
    }

    set model $views_dir/${top}_${grade}_$corner.lib
    write_timing_model -scene handoff_$grade -library_name ${top}_${grade}_$corner -cell_name $top $model
    set file [open $model]
    set text [read $file]
    close $file
    set comment "$top at the $corner corner for the $grade MHz speed grade from $layout_name, timed with\
        [file tail $sdc_handoff_func] and [file tail $spef]"
    if {$capacitance != 1.0} { append comment " (an estimate: nominal extraction, capacitance scaled by $capacitance)" }
    if {![regsub {comment : "[^"]*";} $text "comment : \"$comment\";" text]} { flow_fail "no comment in $model" }
    set file [open $model w]
    puts -nonewline $file $text
    close $file
    puts "views: $corner $grade MHz model and constraints written"
}
report_clock_latency -scenes handoff_[lindex $grades 0] -clock clk_core

if {$corner ne "slow"} { exit }

# Abstract
# The notch is left open for the ADC bank and the mixers, and the L is drawn on the OVERLAP layer. Every layer that
# the layout uses is blocked over the whole L, except for a clearance round each pin, so that the top level's wires
# can end on the pins from outside. The notch's own obstructions, on every layer, go first.
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $notch_x0 && [$box yMin] >= $notch_y0 && [$box xMax] <= $notch_x1 && [$box yMax] <= $notch_y1} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_occupied_layers $views_dir/${top}_raw.lef
set file [open $views_dir/${top}_raw.lef]
set text [read $file]
close $file
file delete $views_dir/${top}_raw.lef

set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} { flow_fail "no obstructions in the abstract" }
set used [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]]
set used [lmap {match layer} $used {set layer}]
if {"TopMetal2" in $used} { flow_fail "the layout draws on TopMetal2, which belongs to the top level" }

# Rectangles that cover the L less some holes, each hole and rectangle {x0 y0 x1 y1} in database units
proc intervals_less {low high cuts} {
    set left {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut from to
        if {$to <= $low || $from >= $high} continue
        if {$from > $low} { lappend left [list $low $from] }
        set low [expr {max($low, $to)}]
    }
    if {$low < $high} { lappend left [list $low $high] }
    return $left
}

proc cover_l {holes} {
    set die [[block] getDieArea]
    lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
    set edges [list [$die xMin] $notch_x1 [$die xMax]]
    foreach hole $holes { lappend edges [lindex $hole 0] [lindex $hole 2] }
    set edges [lsort -integer -unique [lmap x $edges {expr {min(max($x, [$die xMin]), [$die xMax])}}]]
    set rects {}
    set open [dict create]
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set low [expr {$x1 <= $notch_x1 ? $notch_y1 : [$die yMin]}]
        set cuts {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $x0 && $hx1 >= $x1} { lappend cuts [list $hy0 $hy1] }
        }
        set spans [intervals_less $low [$die yMax] $cuts]
        dict for {span from} $open {
            if {$span ni $spans} {
                lappend rects [list $from [lindex $span 0] $x0 [lindex $span 1]]
                dict unset open $span
            }
        }
        foreach span $spans {
            if {![dict exists $open $span]} { dict set open $span $x0 }
        }
    }
    dict for {span from} $open { lappend rects [list $from [lindex $span 0] [$die xMax] [lindex $span 1]] }
    return $rects
}

set clearance [to_dbu $notch_pin_clearance]
set holes [dict create]
foreach bterm [[block] getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict lappend holes [[$box getTechLayer] getName] [list [expr {[$box xMin] - $clearance}] \
                [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}

set die [[block] getDieArea]
set outline [lmap value [list $notch_x1 [$die yMin] [$die xMax] [$die yMin] [$die xMax] [$die yMax] \
    [$die xMin] [$die yMax] [$die xMin] $notch_y1 $notch_x1 $notch_y1] {format %.3f [to_um $value]}]
set obstructions [list "  OBS" "    LAYER OVERLAP ;" "      POLYGON $outline ;"]
foreach layer $used {
    lappend obstructions "    LAYER $layer ;"
    foreach rect [cover_l [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]] {
        lappend obstructions "      RECT [join [lmap value $rect {format %.3f [to_um $value]}]] ;"
    }
}
lappend obstructions "  END"
set text "[string range $text 0 $start][join $obstructions "\n"][string range $text [expr {$end + 6}] end]"

# Clock ports
foreach mode $modes {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            regsub "(\n  PIN $name\n    DIRECTION INPUT ;\n    USE) SIGNAL ;" $text {\1 CLOCK ;} text
        }
    }
}

set file [open $views_dir/$top.lef w]
puts -nonewline $file $text
close $file
puts "views: abstract with obstructions on [join $used {, }]"

# Scan chains
# Each chain is walked from its scan_out pin back through buffers and lockup latches to its scan_in pin, and written
# as the test description of IEEE 1450 (STIL), which ATPG tools and testers read.
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow_fail "scan chains: [$inst getName]/$pin is open" }
    return [$iterm getNet]
}

proc walk_chain {index} {
    set net [[[block] findBTerm "scan_out\[$index\]"] getNet]
    set cells {}
    while {1} {
        set driver [output_driver $net]
        if {$driver eq "NULL"} { flow_fail "scan chains: chain $index is open at [$net getName]" }
        if {[string match "*dbBTerm*" $driver]} {
            if {[$driver getName] ne "scan_in\[$index\]"} {
                flow_fail "scan chains: chain $index starts at [$driver getName]"
            }
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            lappend cells [list flop [regsub -all {\\} [$inst getName] {}]]
            set net [pin_net $inst SCD]
        } elseif {[$master findMTerm GATE_N] ne "NULL"} {
            lappend cells [list lockup [regsub -all {\\} [$inst getName] {}]]
            set net [pin_net $inst D]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            set net [pin_net $inst A]
        } elseif {[string match sg13g2_inv_* [$master getName]]} {
            lappend cells [list invert {}]
            set net [pin_net $inst A]
        } else {
            flow_fail "scan chains: chain $index passes [$inst getName] ([$master getName])"
        }
        if {[llength $cells] > 100000} { flow_fail "scan chains: chain $index loops" }
    }
    return [fold_inversions [lreverse $cells]]
}

# Repair can put inverter pairs into a chain. Only an odd count between two cells inverts the data, and STIL marks
# that with a '!' between them.
proc fold_inversions {cells} {
    set folded {}
    set odd 0
    foreach cell $cells {
        if {[lindex $cell 0] eq "invert"} {
            set odd [expr {!$odd}]
            continue
        }
        if {$odd} { lappend folded [list invert {}] }
        set odd 0
        lappend folded $cell
    }
    if {$odd} { lappend folded [list invert {}] }
    return $folded
}

set chain_count [llength [lsearch -all [lmap bterm [[block] getBTerms] {$bterm getName}] {scan_out\[*\]}]]
set_mode shift
set scan_period [get_property [get_clocks scan_clk] period]
set inputs {}
set outputs {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend [expr {[$bterm getIoType] eq "INPUT" ? "inputs" : "outputs"}] [$bterm getName]
}
set indices {}
foreach name $inputs {
    if {[regexp {^scan_in\[(\d+)\]$} $name -> index]} { lappend indices $index }
}
set scan_ins [lmap index [lsort -integer $indices] {format "scan_in\[%d\]" $index}]
set scan_outs [lmap name $scan_ins {string map {scan_in scan_out} $name}]
proc quoted {names} { lmap name $names {format {"%s"} $name} }

set primary [lsearch -all -inline -not -regexp $inputs {^(scan_clk|scan_in\[\d+\])$}]
set stil [list "STIL 1.0;" "" \
    "// Cell names are the instance names of the netlist, where they are escaped identifiers. A lockup latch," \
    "// transparent while scan_clk is low, stands where a comment names one." "" \
    "Header \{" "    Title \"$top scan chains\";" "    Source \"$layout_name\";" "\}" "" "Signals \{"]
foreach name $inputs { lappend stil "    \"$name\" In;" }
foreach name $outputs { lappend stil "    \"$name\" Out;" }
lappend stil "\}" "" "SignalGroups \{" \
    "    \"pi\" = '[join [quoted $primary] { + }]';" \
    "    \"si\" = '[join [quoted $scan_ins] { + }]';" \
    "    \"so\" = '[join [quoted $scan_outs] { + }]';" \
    "\}" "" "ScanStructures \{"
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set cells [walk_chain $index]
    set flops [lsearch -all -inline -index 0 $cells flop]
    if {![llength $flops]} { flow_fail "scan chains: chain $index holds no flop" }
    lappend lengths [llength $flops]
    lappend stil "    ScanChain \"chain$index\" \{" "        ScanLength [llength $flops];" \
        "        ScanIn \"scan_in\[$index\]\";" "        ScanOut \"scan_out\[$index\]\";" \
        "        ScanMasterClock \"scan_clk\";" "        ScanCells"
    foreach cell $cells {
        lassign $cell kind name
        switch $kind {
            flop { lappend stil "            \"$name\"" }
            lockup { lappend stil "            // lockup latch $name" }
            invert { lappend stil "            !" }
        }
    }
    lappend stil "            ;" "    \}"
}
set period [format %g $scan_period]
set rise [format %g [expr {$scan_period / 2.0}]]
set strobe [format %g [expr {$scan_period / 4.0}]]
lappend stil "\}" "" "Timing \{" "    WaveformTable \"shift\" \{" "        Period '${period}ns';" \
    "        Waveforms \{" \
    "            \"scan_clk\" \{ 0 \{ '0ns' D; \} P \{ '0ns' D; '${rise}ns' U; \} \}" \
    "            \"pi\" \{ 01 \{ '0ns' D/U; \} \}" \
    "            \"si\" \{ 01 \{ '0ns' D/U; \} \}" \
    "            \"so\" \{ LHX \{ '0ns' X; '${strobe}ns' L/H/X; \} \}" "        \}" "    \}" "\}" ""

# Shift mode: scan_mode and scan_en high, resets released, functional clocks held low
set held [list "\"scan_mode\"=1;" "\"scan_en\"=1;"]
foreach name $inputs {
    if {[string match rst_*_n $name]} { lappend held "\"$name\"=1;" }
}
foreach name {clk_core clk_adc clk_ring} { lappend held "\"$name\"=0;" }
lappend held "\"scan_clk\"=0;"
set vector [join $held " "]
set hashes [string repeat "#" [llength $scan_ins]]
lappend stil "MacroDefs \{" "    \"test_setup\" \{" "        W \"shift\";" "        V \{ $vector \}" "    \}" "\}" "" \
    "Procedures \{" "    \"load_unload\" \{" "        W \"shift\";" "        V \{ $vector \}" \
    "        Shift \{ V \{ \"si\"=$hashes; \"so\"=$hashes; \"scan_clk\"=P; \} \}" "    \}" "\}"

set file [open $views_dir/${top}_scan.stil w]
puts $file [join $stil "\n"]
close $file
puts "views: $chain_count scan chains of [join $lengths {, }] flops"
