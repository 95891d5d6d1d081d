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

# The new mask shadows serve the coincidence map and the merger at the east end, 4 mm from their
# clock gate by the APB block. They sit by their loads, under clones of that gate with a root
# buffer each, which take the core clock three buffers above a nearby register of the map, queue
# or merger, so that the new sinks see as many stages as that register.
# The APB side's new registers sit by their inputs, beside their old twins.
set gate_clone_registers {u_apb.u_cfg.shadow*}
set gate_clone_taps {u_map.* u_queue.* u_merger.*}
set clone_size 64
set root_buffer sg13g2_buf_16
set trunk_taps clk_tap*_buffer
set place_by_inputs {u_apb.staging* u_apb.transfer*}
set eco_density 0.9

# Scan: new registers go into the chain of their group's first old register, right after it.

# Every start cell keeps its place: placement moves only the ECO's own cells.
set eco_hold_margin $hold_margin
set eco_rounds 3

# Sign-off's cell views (flow platform, revision 0.1.3), for repair against sign-off's delays
set signoff_lib $platform/lib
proc read_signoff_views {block_lefs block_libs} {
    global platform kit sram_masters signoff_lib
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
        read_liberty -corner $corner $signoff_lib/sg13g2_stdcell_$suffix.lib
        set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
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
