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

# A level timed as at sign-off reads sign-off's cell views (the flow platform's copy) and keeps the
# technology LEF's cut resistances. Released levels read the kit's views.
set signoff_views 0

# Views of one corner or several, with the SRAMs and any hardened block given as LEF and Liberty.
# Block views come as a dict of corner and file, or as one file for a single corner.
proc read_kit {corners {block_lefs {}} {block_libs {}}} {
    global kit sram_masters
    global platform signoff_views
    set cell_views [expr {$signoff_views ? "$platform/lib" : "$kit/sg13g2_stdcell/lib"}]
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {$several ? [list -corner $corner] : {}}]
        set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
        read_liberty {*}$option $cell_views/sg13g2_stdcell_$suffix.lib
        set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
        foreach macro $sram_masters {
            read_liberty {*}$option $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
        }
        if {[llength $block_libs] == 1} {
            read_liberty {*}$option [lindex $block_libs 0]
        } elseif {[dict exists $block_libs $corner]} {
            read_liberty {*}$option [dict get $block_libs $corner]
        }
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
    global platform signoff_views
    if {!$signoff_views} {
        source $platform/setRC.tcl
        return
    }
    set file [open $platform/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[string match {set_*_rc *} $line] && ![string match {* -via *} $line]} {
            eval $line
        }
    }
    close $file
}

# Extraction rules, which sign-off uses too. Once they are set, estimates foretell extraction: the
# platform's wire values alone made clock and data wires twice as slow, and hold repair then left
# the SRAM inputs short after routing.
proc set_kit_extraction {} {
    global platform
    set_extraction_rules_file $platform/IHP_rcx_patterns.rules
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {units} {
    expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
