# Stage entry and exit: each stage starts from the DEF of the one before and saves its own

proc open_stage {level previous sdc {block_lefs {}} {block_libs {}} {corner slow}} {
    global build
    read_kit $corner $block_lefs $block_libs
    read_def $build/$level/$previous.def
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Supply pins of cells added since the grid was built
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

proc save_stage {level stage} {
    global build
    connect_supplies
    file mkdir $build/$level
    write_def $build/$level/$stage.def
}

# Constraints for the layout steps: the mode's SDC with scan_en left free, so that shift paths from
# Q to SCD get hold repair too, and with lines matching drop left out
proc layout_sdc {level sdc name {drop {}}} {
    global build
    set copy $build/$level/$name.sdc
    set in [open $sdc]
    set out [open $copy w]
    foreach line [split [read $in] \n] {
        if {[string match {set_case_analysis * \[get_ports scan_en\]} $line]} continue
        set keep 1
        foreach pattern $drop {
            if {[string match $pattern $line]} { set keep 0 }
        }
        if {$keep} { puts $out $line }
    }
    close $in
    close $out
    return $copy
}

# Slack at each corner, setup and hold
proc report_corners {file} {
    set out [open $file a]
    foreach scene [sta::scenes] {
        set line "corner [$scene name]:"
        foreach {side label} {max setup min hold} {
            set worst [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
            set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            append line [format " %s WNS %.3f ns TNS %.3f ns," $label $worst $total]
        }
        puts $out [string trimright $line ,]
        puts [string trimright $line ,]
    }
    close $out
}

# Cells by name with master and place, to find what an ECO changed
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Takes the wires off every signal net that meets a cell added, resized or moved since the snapshot,
# so that the router wires those nets anew and keeps the rest
proc unroute_changed {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $nets] nets to route again"
    return [dict size $nets]
}
