# Picture of the routed layout

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$ram.lef
}
read_def $::env(PICTURE_DEF)

# Fill, Metal1 to Metal3 and the top supply layers are hidden, so that the RAMs and the long wires on Metal4 and
# Metal5 show and the file stays small.
save_image -width 720 \
    -display_option {Instances/Physical/* false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Misc/Instances/names false} \
    $::env(PICTURE_PNG)
exit
