# fraser_roi_eco: the channel-mask ECO on the released top's routed layout. The released top's
# settings hold; this adds the ECO's own.

source [file join [file dirname [info script]] .. fraser_roi setup.tcl]

set release fraser_roi
set level fraser_roi_eco
set netlist $build/$level/synth.v
set edits $build/$level/edits.tsv

# Clock groups of the new registers. Each new register joins the tree of an old register on the
# same clock in the patched netlist: the new leaves hang two levels above that register, where the
# old tree has its leaf buffers' driver, so that old and new sinks see the same number of stages.
set leaf_size 8
set mid_fanout 8

# New registers sit by their inputs, beside their old twins by the APB block, and hang on their
# twins' clock trees. The mask shadows' loads lie 3 to 4 mm east, by the map and the merger, but
# their input crosses from pclk under one core period, and in scan shift the core tree runs about
# 2.6 ns behind the APB side there, more than hold cells can make up inside that period. The mask
# reaches the merger's lookup ahead of the channel that selects it, so the long wire costs little.
set place_by_inputs {u_apb.staging* u_apb.transfer* u_apb.u_cfg.shadow*}
set eco_density 0.9

# Scan: new registers go into the chain of their group's first old register, right after it.

# Every start cell keeps its place: placement moves only the ECO's own cells.
set eco_hold_margin $hold_margin
set eco_rounds 3
# Shift hold is repaired at all three corners, since sign-off's typical corner read the shadows'
# inputs 0.01 ns worse than its fast one, and to the release's hold margin
set shift_hold_corners {slow typ fast}
set eco_shift_hold_margin 0.15
# Setup is repaired up to the release's margin at sign-off (+0.513 ns), which the changed paths
# have to keep: repair can only work on the ECO's own cells and the buffers it adds.
set eco_setup_margin 0.55

# Sign-off's cell views (flow platform, revision 0.1.3), for repair against sign-off's delays
set signoff_lib $platform/lib
proc read_signoff_views {block_lefs block_libs {corners {slow fast}}} {
    global platform kit sram_masters signoff_lib
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
        read_liberty -corner $corner $signoff_lib/sg13g2_stdcell_$suffix.lib
        set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
        foreach macro $sram_masters {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
        }
        read_liberty -corner $corner [dict get $block_libs $corner]
    }
}

# Extraction as at sign-off: the technology LEF's cut resistances (the platform's setRC.tcl is not
# sourced), the kit's rules, and wire capacitance scaled by 1.12 at slow and 0.88 at fast
proc signoff_extraction {spef} {
    global platform
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
}

# Sign-off's extraction, one SPEF a corner with its capacitance scale, read into the session
proc read_signoff_parasitics {name corners} {
    global build level
    signoff_extraction $build/$level/$name.spef
    foreach corner $corners {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        exec python3 scripts/spef_corner.py $build/$level/$name.spef $build/$level/${name}_$corner.spef --corner $corner --scale $scale
        read_spef -corner $corner $build/$level/${name}_$corner.spef
    }
}

# Cells that the patch stage added, by name
proc patch_added {} {
    global build level
    set added {}
    set in [open $build/$level/patch_cells.tsv]
    foreach line [split [read $in] \n] {
        lassign [split $line \t] change name
        if {$change eq "added"} { dict set added $name 1 }
    }
    close $in
    return $added
}

# Start cells of a repair stage: every cell of release 1.0 still there (neither added by the patch,
# nor fill, nor a repair cell, which carries the prefix eco_). They are held from resizing and
# locked in place; returns their names.
proc hold_start_cells {added} {
    set start {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $added $name] || [string match FILLER* $name] || [string match eco_* $name]} continue
        dict set start $name 1
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    return $start
}

proc release_start_cells {start} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Repair names its cells by a counter, and may give a new cell the name of a dead gate that the
# patch removed, or of a cell that an earlier stage made: every cell that this stage's repair
# made takes the prefix given.
proc rename_repair_cells {start added prefix} {
    set renamed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] || [dict exists $added $name] || [string match FILLER* $name] ||
            [string match eco_* $name]} continue
        if {![$inst rename "$prefix$name"]} {
            puts "eco: FAIL, can't rename $name"
            exit 1
        }
        incr renamed
    }
    puts "eco: $renamed repair cells renamed with $prefix"
}
