# Views for the top level: abstract LEF with the L outline, and the timing model of one corner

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
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_tag.lib
foreach ram $ram_cells { read_liberty $kit/sg13g2_sram/lib/${ram}_$ram_tag.lib }

read_db [env_or VIEW_DB $build_dir/6_final.odb]
set views_dir $build_dir/views
file mkdir $views_dir

# Constraints without driving cells
# A driving cell on the clock port would count into every arc of the model, so the top would read hold from the
# block as better than it is.
set file [open $sdc_func]
set lines [split [read $file] "\n"]
close $file
set file [open $views_dir/${top}_func.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}] "\n"]
close $file
set ::clock_tree_built 1
read_constraints [list $views_dir/${top}_func.sdc]

# Parasitics
# The layout extracted with the kit's rules, its capacitance set to this corner's spread as sign-off reads it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views_dir/${top}_nominal.spef
set file [open $views_dir/${top}_nominal.spef]
set text [read $file]
close $file
set file [open $views_dir/${top}_$corner.spef w]
puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF"]
close $file
read_spef $views_dir/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
report_clock_latency -clock clk_core

# Abstract
# The notch is a blockage of this layout alone. It is left out of the abstract so that the top level can place the
# ADC bank there, and the L itself is drawn on the OVERLAP layer.
if {$corner eq "slow"} {
    lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
    foreach obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $notch_x0 && [$box yMin] >= $notch_y0 && [$box xMax] <= $notch_x1 && [$box yMax] <= $notch_y1} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] == $notch_x0 && [$box yMin] == $notch_y0 && [$box xMax] == $notch_x1 && [$box yMax] == $notch_y1} {
            odb::dbBlockage_destroy $blockage
        }
    }
    write_abstract_lef $views_dir/${top}_raw.lef

    set die [[block] getDieArea]
    set outline [lmap value [list $notch_x1 [$die yMin] [$die xMax] [$die yMin] [$die xMax] [$die yMax] \
        [$die xMin] [$die yMax] [$die xMin] $notch_y1 $notch_x1 $notch_y1] {format %.3f [to_um $value]}]
    set overlap "    LAYER OVERLAP ;\n      POLYGON $outline ;"
    set file [open $views_dir/${top}_raw.lef]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*OBS\s*$} $text]} {
        set text [regsub -line {^(\s*OBS\s*)$} $text "\\1\n$overlap"]
    } else {
        set text [regsub -line "^END $top\$" $text "  OBS\n$overlap\n  END\nEND $top"]
    }
    set file [open $views_dir/$top.lef w]
    puts -nonewline $file $text
    close $file
}
