# IHP SG13G2 views, tracks and wire values shared by every stage
# The technology and cell LEFs are the kit flow platform's, which sign-off reads too: the via rules
# that the grid names in the DEF must exist there.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbpq_1

set_thread_count 8

# Views of one corner, with the SRAMs and any hardened block given as LEF and Liberty
proc read_kit {corner {block_lefs {}} {block_libs {}}} {
    global kit sram_masters
    global platform
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
    set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
    set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    foreach macro $sram_masters {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
    }
    foreach lib $block_libs {
        read_liberty $lib
    }
}

# Tracks on the cells' grid: 0.48 um across the rows, 0.42 um along them
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Wire values of the kit's flow platform
proc set_kit_wires {} {
    global platform
    source $platform/setRC.tcl
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {units} {
    expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
