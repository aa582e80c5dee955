# Timing model of one corner against the routed block, port by port

proc fail {message} {
    puts "timing_model: FAIL $message"
    exit 1
}

foreach name {MODEL_ROLE MODEL_CORNER MODEL_SDC MODEL_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set role $::env(MODEL_ROLE)
set corner $::env(MODEL_CORNER)
set sdc $::env(MODEL_SDC)
set figures $::env(MODEL_FIGURES)
set tolerance [expr {[info exists ::env(MODEL_TOLERANCE)] ? $::env(MODEL_TOLERANCE) : 0.020}]
if {![file exists $sdc]} { fail "missing $sdc" }

set groups {
    adc_      input  {adc_valid adc_data[*]}
    ring_in_  input  {ring_in_valid ring_in_data[*]}
    dem_      output {dem_valid dem_i[*] dem_q[*]}
    ring_out_ output {ring_out_valid ring_out_data[*]}
}

# Setup and hold asked of each input at our clock pin, and the latest and earliest clock-to-output of each output.
# Both sessions read the same constraints, so a difference between them is a difference of the model's arcs.
proc port_figures {{scenes {}}} {
    set found {}
    foreach {group direction patterns} $::groups {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            foreach side {max min} {
                if {$direction eq "input"} {
                    set path [find_timing_paths {*}$scenes -from $port -path_delay $side -group_path_count 1]
                } else {
                    set path [find_timing_paths {*}$scenes -to $port -path_delay $side -group_path_count 1]
                }
                if {$path eq ""} { fail "no $side path at $name" }
                set ranked [lsort -real -index 0 [lmap each $path {list [get_property $each slack] $each}]]
                lassign [lindex $ranked 0] slack path
                if {$direction eq "output"} {
                    set value [get_property $path arrival]
                } else {
                    set start [get_property [lindex [get_property $path points] 0] arrival]
                    if {$side eq "max"} {
                        set period [get_property [get_property $path endpoint_clock] period]
                        set value [expr {$period - $start - $slack}]
                    } else {
                        set value [expr {$start - $slack}]
                    }
                }
                lappend found [list $group $name $side $value]
            }
        }
    }
    return $found
}

# Kit views of the corner
proc corner_libs {corner} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set tags [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
        fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
    lassign $tags cell_tag ram_tag
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_tag.lib]
    foreach ram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        lappend libs $kit/sg13g2_sram/lib/${ram}_$ram_tag.lib
    }
    return $libs
}

if {$role eq "block"} {
    foreach name {MODEL_LAYOUT MODEL_SPEF MODEL_SHIFT_SDC} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "$name is not set or missing" }
    }
    set libs [corner_libs $corner]
    foreach lib $libs { read_liberty $lib }
    read_db $::env(MODEL_LAYOUT)
    foreach mode {func shift} {
        set_mode $mode
        define_scene $mode -mode $mode -liberty $libs
    }

    # Parasitics of every driven net, and a scaled file marked as an estimate
    set file [open $::env(MODEL_SPEF)]
    set head [read $file 2000]
    close $file
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $head -> unit]} { fail "no *C_UNIT in [file tail $::env(MODEL_SPEF)]" }
    if {$unit != 1.0 && ![regexp -line {^//.*ESTIMATE} $head]} {
        fail "[file tail $::env(MODEL_SPEF)] scales capacitance by $unit and is not marked as an estimate"
    }
    read_spef $::env(MODEL_SPEF)
    set ::clock_tree_built 1
    read_sdc -mode func $sdc
    read_sdc -mode shift $::env(MODEL_SHIFT_SDC)
    set_mode func
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing 0
    foreach line [split $annotation "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Found* $pin]} continue
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {$object eq ""} {
            puts "  no such pin: $pin"
            incr missing
            continue
        }
        set net [get_nets -quiet -of_objects $object]
        if {$net eq ""} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 \
            || [llength [get_ports -quiet -of_objects $net]] > 0} {
            puts "  no parasitics: $pin"
            incr missing
        }
    }
    if {$missing} { fail "driven nets without parasitics in [file tail $::env(MODEL_SPEF)]: $missing" }

    # Mean arrivals that the constraints state, against this layout
    source /opt/signoff/sdc.tcl
    foreach {mode file} [list func $sdc shift $::env(MODEL_SHIFT_SDC)] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set stated [regexp -all -inline -line {^set (\w+)_arrival (\S+)$} $text]
        if {![llength $stated]} { fail "[file tail $file] states no mean arrival" }
        set_mode $mode
        foreach {line clock time} $stated {
            set measured [mean_clock_arrival $clock $mode]
            puts [format "timing_model: %s mean arrival %.4f ns, stated %.4f" $clock $measured $time]
            if {abs($measured - $time) > 0.001} {
                fail [format "%s: mean arrival of %s is %.4f ns, the constraints state %.4f" $corner $clock \
                    $measured $time]
            }
        }
    }

    set_mode func
    set file [open $figures w]
    foreach figure [port_figures {-scenes func}] { puts $file [join $figure "\t"] }
    close $file
    puts "timing_model: PASS block figures of $corner written to [file tail $figures]"
    exit 0
}

if {$role ne "model"} { fail "no role $role" }
foreach name {MODEL_LIB MODEL_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(MODEL_LIB)]} { fail "missing $::env(MODEL_LIB)" }
if {![file exists $figures]} { fail "missing $figures, the block's figures" }

# Top level of one cell
# Its ports are the cell's pins, bit by bit as the Liberty lists them, so that the constraints apply unchanged.
read_liberty $::env(MODEL_LIB)
set cells [get_lib_cells -quiet */hre]
if {[llength $cells] != 1} { fail "[file tail $::env(MODEL_LIB)] holds no single cell hre" }
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit + 1) : $bit + 1}]
    } else {
        set base $name
        set width 0
    }
    dict set widths $base $width
    dict set directions $base [get_property $pin direction]
}
set names [lsort [dict keys $widths]]
set wrapper [file rootname $figures].top.v
set file [open $wrapper w]
puts $file "module hre_top ([join $names {, }]);"
foreach name $names {
    set width [dict get $widths $name]
    puts $file "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  hre u_hre ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design hre_top

set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $text]} { fail "[file tail $sdc] sources another file" }
set ::clock_tree_built 1
read_sdc $sdc

# The model's grade and minimum period
# Each model names the constraints that it was timed with, so a model of one grade is refused with the other grade's
# constraints. Its clk_core minimum_period is set against the period of those constraints.
set handle [open $::env(MODEL_LIB)]
set library [read $handle]
close $handle
if {![regexp {comment : "([^"]*)";} $library -> comment]} { fail "[file tail $::env(MODEL_LIB)] has no comment" }
if {[string first [file tail $sdc] $comment] < 0} {
    fail "[file tail $::env(MODEL_LIB)] was not timed with [file tail $sdc]: $comment"
}
set pattern {related_pin : "clk_core";\s*timing_type : minimum_period;\s*}
append pattern {rise_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*}
append pattern {fall_constraint\(scalar\) \{\s*values\("([^"]+)"\);}
set found [regexp -all -inline $pattern $library]
if {[llength $found] != 3} { fail "[file tail $::env(MODEL_LIB)] states no single minimum_period of clk_core" }
set minimum_period [expr {max([lindex $found 1], [lindex $found 2])}]
set core_period [get_property [get_clocks clk_core] period]
set margin [expr {$core_period - $minimum_period}]
set grade [expr {[info exists ::env(MODEL_GRADE)] ? "$::env(MODEL_GRADE) MHz" : "that of [file tail $sdc]"}]
set margin_line [format "Speed grade %s: clk_core minimum_period %.4f ns against the period of %.3f ns," \
    $grade $minimum_period $core_period]
append margin_line [format " margin %+.4f ns" $margin]
if {$margin < 0} { append margin_line ", short of the period" }

# Comparison
set block [dict create]
set file [open $figures]
foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] group name side value
    dict set block $name,$side $value
}
close $file

set worst [dict create]
set largest [dict create]
set failed 0
foreach figure [port_figures] {
    lassign $figure group name side value
    if {![dict exists $block $name,$side]} { fail "the block has no $side figure at $name" }
    set reference [dict get $block $name,$side]
    set difference [expr {$value - $reference}]
    set key $group,$side
    set sign [expr {$side eq "min" && $group in {dem_ ring_out_} ? -1 : 1}]
    if {![dict exists $worst $key] || $sign * $reference > $sign * [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $reference $value $name]
    }
    if {![dict exists $largest $key] || abs($difference) > abs([lindex [dict get $largest $key] 0])} {
        dict set largest $key [list $difference $name]
    }
    if {abs($difference) > $tolerance} {
        puts [format "  %s %s: block %.4f, model %.4f, difference %+.4f ns" $name $side $reference $value $difference]
        incr failed
    }
}

set out [open $::env(MODEL_REPORT) w]
puts $out "Timing model [file tail $::env(MODEL_LIB)] against the routed block, $corner corner, with [file tail $sdc]"
puts $out "Worst figure of each group in the block and at the same port in the model (ns), and the largest difference"
puts $out [format "  %-10s %-17s %-18s %9s %9s %10s  %s" ports check "worst at" block model difference at]
foreach {group direction patterns} $groups {
    foreach side {max min} {
        lassign [dict get $worst $group,$side] reference value name
        lassign [dict get $largest $group,$side] difference at
        if {$direction eq "input"} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
        } else {
            set check [expr {$side eq "max" ? "clock-to-out max" : "clock-to-out min"}]
        }
        puts $out [format "  %-10s %-17s %-18s %9.4f %9.4f %+10.4f  %s" $group $check $name $reference $value \
            $difference $at]
    }
}
puts $out [format "Tolerance %.3f ns" $tolerance]
puts $out $margin_line
close $out
set file [open $::env(MODEL_REPORT)]
puts -nonewline [read $file]
close $file
if {$failed} { fail "$corner: port figures off the block's by more than $tolerance ns: $failed" }
puts "timing_model: PASS $corner, every figure within $tolerance ns of the block's"
