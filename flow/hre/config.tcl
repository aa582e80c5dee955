# hre layout settings

set top hre
set build_dir [env_or BUILD_DIR build/hre]
set kit [env_or KIT_REF $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
set platform [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]

# Cell views from the platform, whose technology LEF is the one that sign-off reads the layout with. The kit's own
# copy names its TopVia1 rule differently, and a DEF written with it cannot be read there.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set ram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach ram $ram_cells { lappend slow_libs $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib }

set sdc_func [env_or SDC_FUNC constraints/hre_func.sdc]
set sdc_shift [env_or SDC_SHIFT constraints/hre_shift.sdc]

# Floorplan
# The outline is fixed, so that a netlist change leaves the block where the top level plans it. Each half of the die
# holds 191 rows between the margin and the notch's edge.
set site CoreSite
set row_height 3.78
set die_width 2918.16
set die_height 1459.08
set core_margin 7.56
set macro_count 9
set ram_halo 10.0
set ram_channel 80.0
set ram_pair_gap 40.0
# The H5 block lies against the core's west edge, so with its columns abutting, the channel between its rows opened
# only to the east and its nets detoured up to 4.5 mm. A 60 um gap opens the channel southward in its middle too.
set h5_column_gap 60.0
# Band of the dem_ output registers, this far inside the core's east edge, where the port buffers sit
set output_band_gap 20.0
set output_band_width 40.0
# Notch obstructions stop this far short of the ADC pins on their layers, because the router ends those wires on the
# notch edge and reads a wire that touches an obstruction as a short.
set notch_pin_clearance 0.5

# Scan flops for the flops that synthesis maps
set scan_swap {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Placement
set place_density 0.60
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllr* sg13g2_dlh* sg13g2_dlygate*}

# Sizing recovery
# Setup slack at 150 MHz kept in hand when cells are sized down, for the difference between this stage's parasitics
# and sign-off's
set recover_setup_margin 0.05

# Fine gates
# Largest span (width plus height, um) of the flops behind one fine gate; a wider cluster is gathered at one of its
# flops before the tree is built
set fine_cluster_span 60.0

# Clock slew
# The tree stage aims below the constraints' 150 ps, for the difference between its estimate and extraction: up to
# 16 ps on a fine gate's cluster, and up to 45 ps on a long tree net, where the estimate leaves out the vias. A fine
# gate (sg13g2_slgcp_1) reaches 120 ps at about 16.5 fF by its slow Liberty with the estimate's wire, and one that
# drives more shares its flops with a copy of itself.
set fine_gate_max_load 0.0165
set clock_slew_aim 0.100
# Slew that the tree builder aims at on the register pins, as the libraries gave it before the constraints set a
# clock slew limit. With the limit alone it aimed at 115.5 ps, and the latest sink came to 2.69 ns.
set tree_leaf_slew 0.0925
