# Layout picture of one level, drawn by OpenROAD's viewer

set level $::env(PICTURE_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "fraser_roi"} {
    read_lef $build/roi_partition/roi_partition.lef
}
if {$level eq "fraser_roi_lp"} {
    read_lef $build/roi_partition_lp/roi_partition_lp.lef
}
if {$level eq "fraser_roi_r21"} {
    read_lef $build/roi_partition_r21/roi_partition_r21.lef
}
read_def $build/$level/final.def

# Cells, macros and signal wires; the supply grid would hide the logic
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
