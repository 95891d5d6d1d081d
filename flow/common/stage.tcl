# Stage entry and exit: each stage starts from the DEF of the one before and saves its own

proc open_stage {level previous sdc {block_lefs {}} {block_libs {}} {corner slow}} {
    global build
    read_kit $corner $block_lefs $block_libs
    read_def $build/$level/$previous.def
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        if {$::keep_clock_tree} { hold_clock_tree }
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

# Extraction of the routed block, read back as SPEF. A level timed as at sign-off gets one SPEF a
# corner, with wire capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at fast).
proc read_extraction {name} {
    global build level signoff_views
    extract_parasitics
    write_spef $build/$level/$name.spef
    if {!$signoff_views} {
        read_spef $build/$level/$name.spef
        return
    }
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        exec python3 scripts/spef_corner.py $build/$level/$name.spef $build/$level/${name}_$corner.spef \
            --corner $corner --scale $scale
        read_spef -corner $corner $build/$level/${name}_$corner.spef
    }
}

# Clock gates and buffers once the tree stands. A respin level names a buffer for each clock gate's
# output (clock_gate_buffer) and the buffers that the tree's cells may be sized to
# (clock_buffer_sizes); released levels name neither, and their trees stay as built.
set clock_gate_buffer {}
set clock_buffer_sizes {}
set clock_slew_aim 0.2
set clock_sizing_leaves 0
set clock_port_chains {}
set clock_repeater_nets {}
set clock_repeater_reach 1000.0
set clock_repeater_cell sg13g2_buf_8
set clock_gate_reach {}
set clock_port_buffer sg13g2_buf_8
set keep_clock_tree 0
set cts_options {}

# Setup slack that the ECO on the routed block repairs to, and the repair's options
set eco_setup_margin 0
set eco_setup_options {}

proc shape_clock_tree {} {
    global clock_gate_buffer clock_buffer_sizes clock_slew_aim
    if {$clock_gate_buffer eq {} && [llength $clock_buffer_sizes] == 0 && [llength $::clock_port_chains] == 0} return
    if {$clock_gate_buffer ne {}} {
        buffer_clock_gates $clock_gate_buffer
    }
    foreach port $::clock_port_chains {
        size_port_chain $port $::clock_port_buffer
    }
    if {[llength $clock_buffer_sizes]} {
        size_clock_buffers $clock_buffer_sizes $clock_slew_aim $::clock_sizing_leaves
    }
    if {[llength $::clock_repeater_nets]} {
        repeat_clock_wires $::clock_repeater_nets $::clock_repeater_reach $::clock_repeater_cell
    }
    detailed_placement
    if {$::keep_clock_tree} { hold_clock_tree }
}

# Each load of the named clock nets that lies further than reach (um) from the net's driver gets a
# buffer of its own halfway along, so that the long wire is split in two.
proc repeat_clock_wires {nets reach cell} {
    set block [ord::get_db_block]
    set added 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "clock repeaters: no net $name" }
        lassign [[$net getFirstOutput] getAvgXY] found x y
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            lassign [$term getAvgXY] found load_x load_y
            if {[microns [expr {abs($load_x - $x) + abs($load_y - $y)}]] <= $reach} continue
            set load [$term getInst]
            regsub -all {[^A-Za-z0-9_]+} [$load getName] _ base
            set location [list [microns [expr {($x + $load_x) / 2}]] [microns [expr {($y + $load_y) / 2}]]]
            set added_buffer [insert_buffer -buffer_cell $cell -net $name \
                -load_pins [get_pins [$load getName]/[[$term getMTerm] getName]] -location $location \
                -buffer_name ${base}_repeater -net_name ${base}_repeater]
            [[[$block findInst [get_full_name $added_buffer]] findITerm X] getNet] setSigType CLOCK
            incr added
        }
    }
    puts "clock repeaters: $added"
}

# A clock port that is data in other modes reaches its muxes through the port buffer and repeaters
# sized for data. Each buffer of those chains takes the given cell, and its net is made a clock net.
proc size_port_chain {port cell} {
    set nets [port_chain_nets $port]
    set sized 0
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        $net setSigType CLOCK
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        replace_cell [[$driver getInst] getName] $cell
        incr sized
    }
    puts "clock port $port: $sized buffers of its chain sized"
}

# Names of the nets from a port through the buffers behind it
proc port_chain_nets {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set queue [list $net]
    set names [list [$net getName]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            lappend queue $output
            lappend names [$output getName]
        }
    }
    return $names
}

# Timing repair sizes clock buffers for skew, which undid the sizing above. A level that keeps its
# tree marks every buffer and inverter on a clock net untouchable in each stage, and the nets of each
# clock port's chain too, since setup repair in a functional mode buffered that chain again as data.
proc hold_clock_tree {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend cells [$inst getName] }
        }
    }
    if {[llength $cells]} { set_dont_touch $cells }
    puts "clock tree: [llength $cells] cells kept"
    foreach port $::clock_port_chains {
        set nets [port_chain_nets $port]
        set_dont_touch [get_nets $nets]
        puts "clock tree: [llength $nets] nets of $port's chain kept"
    }
}

# A gate has the drive of the kit's smallest cells, so each gate drives one buffer, placed beside
# it, and that buffer drives the gate's subtree. Where the builder's own buffer already stands
# alone on the gate's output, it serves; where it lies further than clock_gate_reach (um) away, it
# is moved beside the gate, so that the long wire hangs on the buffer and the tree gains no stage.
# The new buffer's name is the gate's with every other character made an underscore, since escaped
# brackets broke sign-off's SPEF.
proc buffer_clock_gates {buffer} {
    set block [ord::get_db_block]
    set added 0
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term }}]
        lassign [[$inst findITerm GCLK] getAvgXY] found x y
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set load [[lindex $loads 0] getInst]
            lassign [[lindex $loads 0] getAvgXY] found load_x load_y
            set distance [microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
            if {$::clock_gate_reach eq {} || $distance <= $::clock_gate_reach} continue
            if {[$load getPlacementStatus] eq "PLACED"} {
                $load setLocation $x $y
                incr moved
                continue
            }
        }
        regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ name
        set added_buffer [insert_buffer -buffer_cell $buffer -net [$net getName] \
            -location [list [microns $x] [microns $y]] -buffer_name ${name}_clock -net_name ${name}_clock]
        [[[$block findInst [get_full_name $added_buffer]] findITerm X] getNet] setSigType CLOCK
        incr added
    }
    puts "clock gates: $added buffered, $moved buffers moved beside their gate"
}

# Each buffer of the clock network starts at the smallest of the given cells and steps up while the
# slew at its output or at one of its loads is over the aim at the slow corner. Each round sizes every
# buffer from one timing update. Placed cells only: the trunk and other fixed cells stay as they are.
# With leaves set, only the buffers that drive no buffer start from the smallest; the others keep
# the builder's cell and step up only where their slew is over the aim.
proc size_clock_buffers {cells aim {leaves 0}} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] || [$inst getPlacementStatus] ne "PLACED"} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pins [list [get_pins [$inst getName]/X]]
        set leaf 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            if {[string match {sg13g2_[bi][un][fv]_*} [[[$term getInst] getMaster] getName]]} { set leaf 0 }
        }
        if {$leaves && !$leaf} {
            lappend buffers [list [$inst getName] $master $pins 0]
        } elseif {$master in $cells} {
            lappend buffers [list [$inst getName] $master $pins 1]
        }
    }
    set before {}
    foreach buffer $buffers { dict incr before [lindex $buffer 1] }
    set size [dict create]
    foreach buffer $buffers {
        lassign $buffer name master pins reset
        if {$reset} {
            replace_cell $name [lindex $cells 0]
            dict set size $name 0
        } else {
            dict set size $name [lsearch $cells $master]
        }
    }
    estimate_parasitics -placement
    set steps {}
    for {set round 1} {$round <= [llength $cells] + 1} {incr round} {
        set stepped 0
        foreach buffer $buffers {
            lassign $buffer name master pins reset
            set index [dict get $size $name]
            set worst 0.0
            foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
            if {$worst > $aim && $index < [llength $cells] - 1} {
                dict set size $name [incr index]
                lappend steps $name [lindex $cells $index]
                incr stepped
            }
        }
        foreach {name cell} $steps { replace_cell $name $cell }
        set steps {}
        puts "clock buffers: round $round, $stepped stepped up"
        if {$stepped == 0} break
    }
    set after {}
    foreach buffer $buffers {
        lassign $buffer name master
        set index [dict get $size $name]
        dict incr after [expr {$index < 0 ? $master : [lindex $cells $index]}]
    }
    puts "clock buffers sized: before $before, after $after"
}
