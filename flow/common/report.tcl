# Stage reports: slack, the SRAM read paths and utilization

proc macro_output_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            lappend pins $pin
        }
    }
    return $pins
}

proc utilization_figures {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill_* [$master getName]]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    dict create cells $cells macros $macros core $core_area utilization [expr {($cells + $macros) / $core_area}]
}

proc report_stage {level stage} {
    global build
    set file $build/$level/$stage.timing.rpt
    set figures [utilization_figures]
    set out [open $file w]
    puts $out "stage $stage of $level"
    puts $out [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
        [dict get $figures cells] [dict get $figures macros] [dict get $figures core] \
        [expr {100 * [dict get $figures utilization]}]]
    puts $out "setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
    close $out

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
    set macro_outputs [macro_output_pins]
    if {[llength $macro_outputs]} {
        set out [open $file a]
        puts $out "\nMacro output paths"
        close $out
        report_checks -path_delay max -through $macro_outputs -format end -group_path_count 10 >> $file
        report_checks -path_delay max -through $macro_outputs >> $file
    }
    report_tns >> $file
    report_worst_slack -max >> $file
    puts "report: [exec head -3 $file]"
}
