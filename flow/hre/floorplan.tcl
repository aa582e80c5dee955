# Floorplan: L-shaped core, RAMs, scan flops, pins and grid

source flow/hre/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach ram $ram_cells { read_lef $kit/sg13g2_sram/lef/$ram.lef }

read_verilog [env_or NETLIST $build_dir/synth/$top.v]
link_design $top
read_constraints [list $sdc_func]

# Size of the L
# Utilization counts standard cells (no fill, decap or tap) and RAMs over the L. We size from the synthesized cells,
# the scan flops that replace their flops below, and the share that the tree and repairs add later.
set cell_area 0.0
set ram_area 0.0
set scan_area 0.0
set scan_growth {}
foreach {plain scan} $scan_swap {
    set plain_master [[ord::get_db] findMaster $plain]
    set scan_master [[ord::get_db] findMaster $scan]
    dict set scan_growth $plain [expr {[to_um [$scan_master getWidth]] * [to_um [$scan_master getHeight]] - \
        [to_um [$plain_master getWidth]] * [to_um [$plain_master getHeight]]}]
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $scan_growth [$master getName]]} {
            set scan_area [expr {$scan_area + [dict get $scan_growth [$master getName]]}]
        }
    }
}
set placed_area [expr {($cell_area + $scan_area) * (1 + $later_growth)}]
set l_area [expr {($placed_area + $ram_area) / $utilization}]

# The L is the W x H core less its south-west quarter, with W = 2H and a margin m all round:
# (2H - 2m)(H - 2m) - (H - m)(H/2 - m) = 1.5H^2 - 4.5mH + 3m^2.
set m $core_margin
set height [expr {(4.5 * $m + sqrt(20.25 * $m * $m - 6.0 * (3.0 * $m * $m - $l_area))) / 3.0}]
set half_rows [expr {int(ceil(($height / 2.0 - $m) / $row_height))}]
set height [expr {2.0 * ($m + $half_rows * $row_height)}]
set width [expr {2.0 * $height}]
set l_core [expr {($width - 2 * $m) * ($height - 2 * $m) - ($width / 2 - $m) * ($height / 2 - $m)}]
puts [format "floorplan: cells %.0f um2 (scan %.0f), RAMs %.0f um2, die %.2f x %.2f um, L core %.0f um2, %.1f%% now" \
    $cell_area $scan_area $ram_area $width $height $l_core [expr {100.0 * ($cell_area + $scan_area + $ram_area) / $l_core}]]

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

# Pins
source flow/hre/pins.tcl
clear_notch_pins $notch_pin_clearance

# Power grid
source flow/hre/pdn.tcl
check_supplies floorplan

save_stage floorplan
