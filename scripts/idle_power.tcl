# Power of the final netlist at one corner, for each activity file given

foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_NETLIST)
link_design hre

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

puts "rams [llength [get_cells -filter {ref_name =~ RM_IHPSG13_*}]]"

foreach {run saif} $::env(POWER_ACTIVITY) {
    set prefix $::env(POWER_OUT)/$run.$::env(POWER_CORNER)
    read_saif -scope $::env(POWER_SCOPE) $saif
    report_activity_annotation > $prefix.annotation.rpt
    report_power > $prefix.power.rpt

    # Groups: total, sequential, combinational, clock, macro, pad, each as internal, switching, leakage, total
    set groups [sta::design_power [sta::cmd_scene]]
    puts [format "power %s total %.6g macro %.6g" $run [lindex $groups 3] [lindex $groups 19]]
}
