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
set place_by_outputs {}
set eco_density 0.9
# Clones of the shadows' clock gate by their loads (not used: see above)
set gate_clone_registers {}
set gate_clone_taps {u_map.* u_queue.* u_merger.*}
set clone_size 64
set root_buffer sg13g2_buf_16
set trunk_taps clk_tap*_buffer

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
