# Flat view of fraser_roi with its four partitions, or of one partition alone, shared by
# flat_timing.tcl and clock_tree.tcl

set flat_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set flat_kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set flat_partitions {u_part0 u_part1 u_part2 u_part3}

# Build folders of the two levels: the top's is fraser_roi, fraser_roi_eco (release 1.1),
# fraser_roi_lp (release 2.0) or fraser_roi_r21 (release 2.1), the partition's roi_partition,
# roi_partition_lp or roi_partition_r21. FLAT_LEVEL=partition reads the partition alone.
set flat_top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "fraser_roi"}]
set flat_partition [expr {[info exists ::env(FLAT_PARTITION)] ? $::env(FLAT_PARTITION) : "roi_partition"}]
set flat_level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "top"}]
if {$flat_level ni {top partition}} {
    puts "FLAT_LEVEL is $flat_level, not top or partition"
    exit 1
}
set flat_module [dict get {top fraser_roi partition roi_partition} $flat_level]
set flat_constraints [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints/$flat_module"}]

# Extraction of a level at one corner. The respin levels write final_slow.spef and final_fast.spef,
# with capacitance scaled as sign-off scales it, beside the nominal final.spef, which is their
# typical corner. A level with no corner files (releases 1.0 and 1.1) has final.spef alone, and it
# serves every corner. Where a level has corner files but not this corner's, the missing file is
# returned, so that the check fails on it.
proc flat_spef {folder corner} {
    global flat_build
    set base $flat_build/$folder/final
    if {[file exists ${base}_$corner.spef]} {
        return ${base}_$corner.spef
    }
    if {$corner eq "typ" || ![llength [glob -nocomplain ${base}_{slow,fast}.spef]]} {
        return $base.spef
    }
    return ${base}_$corner.spef
}

proc flat_inputs {corners} {
    global flat_build flat_constraints flat_top flat_partition flat_level
    set folders [expr {$flat_level eq "top" ? [list $flat_partition $flat_top] : [list $flat_partition]}]
    set files {}
    foreach folder $folders {
        lappend files $flat_build/$folder/final.v
        foreach corner $corners {
            lappend files [flat_spef $folder $corner]
        }
    }
    foreach mode {func_a func_b scan_shift} {
        lappend files $flat_constraints/$mode.sdc
    }
    return [lsort -unique $files]
}

# One corner a session, as sign-off times it
proc flat_read {corner mode} {
    global flat_build flat_constraints flat_kit flat_partitions flat_top flat_partition flat_level flat_module
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $flat_kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty $flat_kit/sg13g2_sram/lib/${sram}_$macros.lib
    }

    # The partition comes in as its netlist, not its Liberty view, so its paths are timed inside it
    read_verilog $flat_build/$flat_partition/final.v
    if {$flat_level eq "top"} {
        read_verilog $flat_build/$flat_top/final.v
    }
    link_design $flat_module

    set partition_spef [flat_spef $flat_partition $corner]
    if {$flat_level eq "top"} {
        set top_spef [flat_spef $flat_top $corner]
        puts "extraction at $corner: $top_spef, $partition_spef"
        read_spef $top_spef
        foreach instance $flat_partitions {
            read_spef -path $instance $partition_spef
        }
    } else {
        puts "extraction at $corner: $partition_spef"
        read_spef $partition_spef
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
