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

# Registers that a port reaches through buffers and inverters alone, by port direction
proc port_registers {{skip {}}} {
    set block [ord::get_db_block]
    set found {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in $skip} continue
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[$port getIoType] eq "INPUT" && ![$pin isInputSignal]} continue
                if {[$port getIoType] eq "OUTPUT" && ![$pin isOutputSignal]} continue
                if {[$inst findITerm CLK] ne "NULL" && ![string match *slgcp* $master]} {
                    dict set found [$inst getName] 1
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    set other [expr {[$port getIoType] eq "INPUT" ? [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet] : [[$inst findITerm A] getNet]}]
                    if {$other ne "NULL"} { lappend queue $other }
                }
            }
        }
    }
    dict keys $found
}

# Register clock pins that a clock net reaches through buffers, inverters and clock gates
proc clock_tree_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[[$pin getMTerm] getName] eq "CLK"} {
                lappend found "[$inst getName]/CLK"
            }
        }
    }
    return $found
}
