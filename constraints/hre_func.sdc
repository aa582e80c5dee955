# Hairstreak-HRE functional mode

# Speed grade
# Both grades share this file and differ only in the two periods, which the sign-off configuration or the flow gives:
# 7.518 and 60.144 ns at 133 MHz, 6.666 and 53.328 ns at 150 MHz.
foreach name {CORE_PERIOD ADC_PERIOD} {
    if {![info exists $name]} {
        if {![info exists ::env($name)]} { error "$name is not set, so the speed grade is unknown" }
        set $name $::env($name)
    }
}

# clk_adc must stay exactly eight core periods, or the capture would be timed against the wrong window.
if {abs($ADC_PERIOD - 8.0 * $CORE_PERIOD) > 0.001} {
    error "ADC_PERIOD $ADC_PERIOD is not eight times CORE_PERIOD $CORE_PERIOD"
}

# Clocks
create_clock -name clk_core -period $CORE_PERIOD [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_adc -period $ADC_PERIOD [get_ports clk_adc]
set_clock_uncertainty -setup 1.8 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock slew
# The specification's limit at every corner: a drive-1 clock gate meets it with four flop pins and about 50 um of wire.
set_max_transition 0.150 -clock_path [all_clocks]

# Test controls
# Functional mode: the three clock muxes pass the functional clocks and scan_clk stops at them.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Ports, electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl

# ADC bus, timed at the clk_adc pin
set adc_inputs [get_ports {adc_valid adc_data[*]}]
set_input_delay -max 24.0 -clock clk_adc $adc_inputs
set_input_delay -min 2.0 -clock clk_adc $adc_inputs

# Demodulator output, against the mean clk_core arrival
set core_mean [at_mean_arrival clk_core]
set dem_outputs [get_ports {dem_valid dem_i[*] dem_q[*]}]
set_output_delay -max 3.4 {*}$core_mean $dem_outputs
set_output_delay -min 0.0 {*}$core_mean $dem_outputs

# Scan ports, against the mean clk_core arrival
# With scan_en at 0 no chain shifts, but each scan_in still reaches an SCD pin and each scan_out follows the last flop
# of its chain, so both keep the demodulator's budget.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -max 3.4 {*}$core_mean $scan_inputs
set_input_delay -min 0.0 {*}$core_mean $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -max 3.4 {*}$core_mean $scan_outputs
set_output_delay -min 0.0 {*}$core_mean $scan_outputs

# Register ring, against the mean clk_ring arrival
set ring_mean [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay -max 22.0 {*}$ring_mean $ring_inputs
set_input_delay -min 0.0 {*}$ring_mean $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -max 20.0 {*}$ring_mean $ring_outputs
set_output_delay -min 0.0 {*}$ring_mean $ring_outputs

# Asynchronous resets
# Each reset port is asserted without a clock and released through the reset synchronizer of its domain, so we bound the
# path to the synchronizer flops instead of giving the port an input delay.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n rst_ring_n}]
# The release is retimed by the synchronizer, so the reset ports carry no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n rst_ring_n}]

# ADC front end crossings
# FIFO words are read only after their Gray write pointer has passed the two-flop synchronizer, and the pointer changes
# one bit per word, so one clk_core period bounds every bit.
set_max_delay $CORE_PERIOD -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
# Synchronized or qualified data, so hold against clk_core does not apply.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
# The front-end enable, its acknowledge and the foreign reset request each pass a synchronizer in clk_adc. We keep them
# within one clk_core period so that no change overtakes the one before.
set_max_delay $CORE_PERIOD -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
# Synchronized in clk_adc, so no hold requirement.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# Register ring crossings
# Register writes cross by toggle handshake with the data held until the acknowledge, so one clk_core period bounds the
# toggle and the held word.
set_max_delay $CORE_PERIOD -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Toggle synchronized and data qualified in clk_core, so no hold requirement.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Status and error-power snapshots cross the same way in the other direction.
set_max_delay $CORE_PERIOD -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Toggle synchronized and data qualified in clk_ring, so no hold requirement.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
