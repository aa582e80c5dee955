# Pins on the edges of the L

set corner_x [expr {$width / 2.0}]
set corner_y [expr {$height / 2.0}]
set pitch 6.0

# ADC bus on the notch's two inner edges, from the inner corner outwards
set h5_inputs [bus adc_data 71 48]
place_ports $h5_inputs south [expr {$corner_x - 30.0}] [expr {$corner_x - 30.0 - $pitch * ([llength $h5_inputs] - 1)}] \
    $corner_y Metal2
set adc_ports [concat {clk_adc rst_adc_n adc_valid} [bus adc_data 47 0]]
place_ports $adc_ports west [expr {$corner_y - 30.0}] [expr {$corner_y - 30.0 - $pitch * ([llength $adc_ports] - 1)}] \
    $corner_x Metal3

# Demodulator on the east edge, below the H3 RAMs
set dem_ports [concat dem_valid [bus dem_i 13 0] [bus dem_q 13 0]]
set dem_top [expr {$h3_south - $ram_halo - 20.0}]
place_ports $dem_ports east $dem_top [expr {$dem_top - $pitch * ([llength $dem_ports] - 1)}] $width Metal3

# Ring on the north edge, east of the H5 RAMs
set ring_ports [concat {clk_ring rst_ring_n ring_in_valid} [bus ring_in_data 7 0] ring_out_valid [bus ring_out_data 7 0]]
set ring_west [expr {$h5_east + $ram_halo + 40.0}]
place_ports $ring_ports north $ring_west [expr {$ring_west + $pitch * ([llength $ring_ports] - 1)}] $height Metal2

# Core clock and reset at the west end of the south edge, scan beside them
place_ports {clk_core rst_core_n} south [expr {$corner_x + 20.0}] [expr {$corner_x + 20.0 + $pitch}] 0.0 Metal2
set scan_ports [concat {scan_clk scan_mode scan_en} [bus scan_in 7 0] [bus scan_out 7 0]]
set scan_west [expr {$corner_x + 60.0}]
place_ports $scan_ports south $scan_west [expr {$scan_west + $pitch * ([llength $scan_ports] - 1)}] 0.0 Metal2

foreach bterm [[block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { flow_fail "port [$bterm getName] has no pin" }
}
