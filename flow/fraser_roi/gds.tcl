# fraser_roi GDS, with the kit's cell and SRAM layouts and the routed partition merged

source [file join [file dirname [info script]] setup.tcl]
read_kit slow [list $partition_lef]
read_def $build/$level/final.def

set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $sram_masters {
    lappend layouts $kit/sg13g2_sram/gds/$macro.gds
}
lappend layouts $build/$partition/final.gds
# The SRAM layouts name their bit-cell kit's cells without drawing them, as the kit ships them.
write_gds -tech $platform/sg13g2.lyt -cells $layouts -allow_empty {RM_IHPSG13_2P_BITKIT_16x2_.*} $build/$level/final.gds
