# Synthesis of hre at the slow corner, flat, scan-ready netlist

set out $::env(SYNTH_DIR)
set kit $::env(KIT_REF)

set_thread_count $::env(THREADS)

# Libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $::env(RAM_CELLS) {
    read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan, and hold and clock cells belong to the layout.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Keep every register of the RTL by name and polarity so that the register-level checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cell counts by unit come from a second run that keeps the unit modules apart.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

set_reset_inputs {rst_core_n rst_adc_n rst_ring_n}
read_rtl -top $::env(TOP) -parameter TAPS=$::env(TAPS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist -flat -paths $out/$::env(TOP).v
