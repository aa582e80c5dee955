# Floorplan: L-shaped core, RAMs, scan flops, pins and grid

source flow/hre/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach ram $ram_cells { read_lef $kit/sg13g2_sram/lef/$ram.lef }

read_verilog [env_or NETLIST $build_dir/synth/$top.v]
link_design $top
read_constraints [list $sdc_func]

# Outline
# The notch's edge must fall between rows, so each half of the core holds whole rows.
set width $die_width
set height $die_height
set m $core_margin
set half_rows [expr {($height / 2.0 - $m) / $row_height}]
if {abs($half_rows - round($half_rows)) > 1e-6 || abs($width - 2.0 * $height) > 1e-6} {
    flow_fail "die $width x $height um is not 2:1 with whole rows in each half"
}

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]

# Tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Notch
# The first row above the notch is left out west of its corner: its lower rail would lie on the notch's edge, half
# inside the Metal1 blockage, and the grid drops it.
cut_rows_at_notch $row_height
block_notch

# RAMs by unit and role
set core [[block] getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set rams {}
foreach inst [macros] {
    if {![regexp {^(u_h3|u_h5|u_out)\.(?:.*\.)?(u_ram_[a-z]+)\.} [$inst getName] -> unit role]} {
        flow_fail "RAM [$inst getName] belongs to no known unit"
    }
    dict set rams $unit $role $inst
}
set ram_width [to_um [[[dict get $rams u_h5 u_ram_ie] getMaster] getWidth]]
set ram_height [to_um [[[dict get $rams u_h5 u_ram_ie] getMaster] getHeight]]

# H5: 2 x 2 against the north edge of the far leg, rows facing across the channel
set top_row [expr {$core_y1 - $ram_height}]
set second_row [expr {$top_row - $ram_channel - $ram_height}]
set east_column [expr {$core_x0 + $ram_width + $h5_column_gap}]
place_ram [dict get $rams u_h5 u_ram_ie] $core_x0 $top_row R0
place_ram [dict get $rams u_h5 u_ram_qe] $east_column $top_row R0
place_ram [dict get $rams u_h5 u_ram_io] $core_x0 $second_row MX
place_ram [dict get $rams u_h5 u_ram_qo] $east_column $second_row MX
set h5_east [expr {$east_column + $ram_width}]

# H3: two facing pairs stacked against the east edge, centred on y = H/2
set stack [expr {4 * $ram_height + 2 * $ram_channel + $ram_pair_gap}]
set column [expr {$core_x1 - $ram_width}]
set y [snap [expr {$height / 2.0 + $stack / 2.0 - $ram_height}] 0.005]
place_ram [dict get $rams u_h3 u_ram_ie] $column $y R0
set y [expr {$y - $ram_channel - $ram_height}]
place_ram [dict get $rams u_h3 u_ram_qe] $column $y MX
set y [expr {$y - $ram_pair_gap - $ram_height}]
place_ram [dict get $rams u_h3 u_ram_io] $column $y R0
set y [expr {$y - $ram_channel - $ram_height}]
place_ram [dict get $rams u_h3 u_ram_qo] $column $y MX
set h3_south $y

# Delay line along the south edge of the short leg, pins north
set line [dict get $rams u_out u_ram_dl]
set line_width [to_um [[$line getMaster] getWidth]]
place_ram $line [snap [expr {0.75 * $width - $line_width / 2.0}] 0.48] $core_y0 MX

foreach inst [macros] { ram_halo $inst $ram_halo }
cut_rows -halo_width_x $ram_halo -halo_width_y $ram_halo
check_macros

# Scan flops
source flow/hre/scan.tcl

# Utilization now
# Standard cells (no fill, decap or tap) and RAMs over the L. Placement, the tree and repairs add to it later.
set cell_area 0.0
set ram_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_core [expr {($width - 2 * $m) * ($height - 2 * $m) - ($width / 2 - $m) * ($height / 2 - $m)}]
puts [format "floorplan: cells %.0f um2, RAMs %.0f um2, die %.2f x %.2f um, L core %.0f um2, %.1f%% now" \
    $cell_area $ram_area $width $height $l_core [expr {100.0 * ($cell_area + $ram_area) / $l_core}]]

# Pins
source flow/hre/pins.tcl
clear_notch_pins $notch_pin_clearance

# Output registers
# The flops that drive the dem_ ports are kept in a band beside their pins, so that the output unit settles between
# the pins, the delay-line RAM and the replicas. Left free, the placer drew it north of the gate hub, 1.5 mm from
# the pins. Synthesis put buffers or inverter pairs after some of these flops, and the search passes them.
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set output_registers [odb::dbRegion_create [block] output_registers]
$output_registers setRegionType INCLUSIVE
set dem_low [to_dbu $height]
set dem_high 0
foreach bterm [[block] getBTerms] {
    if {![string match dem_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set dem_low [expr {min($dem_low, [$box yMin])}]
    set dem_high [expr {max($dem_high, [$box yMax])}]
    set driver [output_driver [$bterm getNet]]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        set driver [output_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} { flow_fail "[$bterm getName] is not driven by a flop" }
    $output_registers addInst $driver
}
odb::dbBox_create $output_registers [to_dbu [expr {$core_x1 - $output_band_gap - $output_band_width}]] \
    [expr {$dem_low - [to_dbu 10]}] [to_dbu [expr {$core_x1 - $output_band_gap}]] [expr {$dem_high + [to_dbu 10]}]
puts "floorplan: [llength [$output_registers getRegionInsts]] dem_ drivers kept by their pins"

# Power grid
source flow/hre/pdn.tcl
check_supplies floorplan

save_stage floorplan
