# Hairstreak-HRE scan shift mode

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.22 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock slew
# The specification's limit at every corner: a drive-1 clock gate meets it with four flop pins and about 50 um of wire.
set_max_transition 0.150 -clock_path [all_clocks]

# Test controls
# Shift mode: the three clock muxes pass scan_clk to every flop, and the functional clock ports stop at them.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: the scan flops take SCD and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the resets stay released while the chains shift, and the reset synchronizers pass the ports through.
set_case_analysis 1 [get_ports {rst_core_n rst_adc_n rst_ring_n}]

# Ports, electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl

# Scan ports, against the mean scan_clk arrival
set scan_mean [at_mean_arrival scan_clk]
set_input_delay -max 10.0 {*}$scan_mean [get_ports {scan_in[*]}]
set_input_delay -min 0.0 {*}$scan_mean [get_ports {scan_in[*]}]
set_output_delay -max 10.0 {*}$scan_mean [get_ports {scan_out[*]}]
set_output_delay -min 0.0 {*}$scan_mean [get_ports {scan_out[*]}]

# Functional ports while shifting
set data_inputs [get_ports {adc_valid adc_data[*] ring_in_valid ring_in_data[*]}]
set_input_delay -max 10.0 {*}$scan_mean $data_inputs
set_input_delay -min 0.0 {*}$scan_mean $data_inputs
set data_outputs [get_ports {dem_valid dem_i[*] dem_q[*] ring_out_valid ring_out_data[*]}]
set_output_delay -max 10.0 {*}$scan_mean $data_outputs
set_output_delay -min 0.0 {*}$scan_mean $data_outputs
