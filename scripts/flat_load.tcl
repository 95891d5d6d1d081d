# Flat view of fraser_roi with its four partitions, shared by flat_timing.tcl and clock_tree.tcl

set flat_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set flat_constraints [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints/fraser_roi"}]
set flat_kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set flat_partitions {u_part0 u_part1 u_part2 u_part3}
# The top's build folder: fraser_roi, or fraser_roi_eco for the channel-mask ECO of release 1.1
set flat_top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "fraser_roi"}]

proc flat_inputs {} {
    global flat_build flat_constraints flat_top
    set files [list $flat_build/roi_partition/final.v $flat_build/$flat_top/final.v \
        $flat_build/roi_partition/final.spef $flat_build/$flat_top/final.spef]
    foreach mode {func_a func_b scan_shift} {
        lappend files $flat_constraints/$mode.sdc
    }
    return $files
}

# One corner a session, as sign-off times it. The extraction has one corner, so both corners read the same SPEF.
proc flat_read {corner mode} {
    global flat_build flat_constraints flat_kit flat_partitions flat_top
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $flat_kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty $flat_kit/sg13g2_sram/lib/${sram}_$macros.lib
    }

    # The partition comes in as its netlist, not its Liberty view, so its paths are timed inside it
    read_verilog $flat_build/roi_partition/final.v
    read_verilog $flat_build/$flat_top/final.v
    link_design fraser_roi

    read_spef $flat_build/$flat_top/final.spef
    foreach instance $flat_partitions {
        read_spef -path $instance $flat_build/roi_partition/final.spef
    }
    report_parasitic_annotation

    set ::clock_tree_built 1
    read_sdc $flat_constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

# Runs this script once for each mode and corner, at most three sessions at a time, and returns
# the result file of each. A session that fails leaves no result file.
proc flat_sessions {script modes corners out} {
    file mkdir $out
    set jobs {}
    foreach corner $corners {
        foreach mode $modes {
            lappend jobs [list $mode $corner]
        }
    }
    set results {}
    while {[llength $jobs]} {
        set running {}
        foreach job [lrange $jobs 0 2] {
            lassign $job mode corner
            set log $out/${mode}_$corner.log
            file delete -force $out/${mode}_$corner.txt
            set env_words [list env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out]
            puts "session $mode $corner: $log"
            lappend running [open "|$env_words [info nameofexecutable] -no_splash -exit $script >& $log" w]
            dict set results $job $out/${mode}_$corner.txt
        }
        foreach channel $running {
            catch {close $channel}
        }
        set jobs [lrange $jobs 3 end]
    }
    return $results
}
