# fraser_roi_eco: the patched registers' cones copied into the released top, dead gates removed,
# new cells placed with every start cell locked, leaf buffers for the new clock sinks, and the new
# scan flops stitched into the chains of their clocks

source [file join [file dirname [info script]] setup.tcl]

set flow_sdc [layout_sdc $level $sdc flow]
set ::clock_tree_built 1
read_kit {slow fast} $block_lefs $block_libs
read_def $build/$release/final.def
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

proc fail {text} {
    puts "eco patch: FAIL, $text"
    exit 1
}

# Names as the layout's DEF reader stores them: brackets of a flat name escaped
proc flat_name {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    return $iterm
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Start cells and their places
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach t [$net getITerms] { lappend pins "[[$t getInst] getName]/[[$t getMTerm] getName]" }
    foreach t [$net getBTerms] { lappend pins [$t getName] }
    dict set start_pins [$net getName] [lsort $pins]
}
remove_fillers

# Edits
set new_insts {}
set clock_of {}
set in [open $edits]
set counts [dict create inst 0 net 0 connect 0 clock 0 reconnect 0]
foreach line [split [read $in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] kind a b c
    dict incr counts $kind
    switch -- $kind {
        inst {
            set master [$db findMaster $b]
            if {$master eq "NULL"} { fail "no cell $b" }
            if {[$block findInst $a] ne "NULL"} { fail "instance $a exists already" }
            lappend new_insts [odb::dbInst_create $block $master [flat_name $a]]
        }
        net {
            if {[$block findNet $a] ne "NULL"} { fail "net $a exists already" }
            odb::dbNet_create $block [flat_name $a]
        }
        connect {
            [find_pin [find_inst $a] $b] connect [find_net $c]
        }
        clock {
            dict set clock_of $a $c
        }
        reconnect {
            set iterm [find_pin [find_inst $a] $b]
            $iterm disconnect
            $iterm connect [find_net $c]
        }
        default { fail "unread edit $line" }
    }
}
close $in
puts "eco patch: edits $counts"

# One tie cell for each new register, as synthesis ties every port
set ties 0
foreach inst $new_insts {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    set loads [lrange [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 1 end]
    foreach iterm $loads {
        set tie [odb::dbInst_create $block [$inst getMaster] "eco_tie_[incr ties]"]
        set tie_net [odb::dbNet_create $block "eco_tie_net_$ties"]
        [lindex [$tie getITerms] [lsearch -exact [lmap t [$tie getITerms] {$t isOutputSignal}] 1]] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        lappend new_insts $tie
    }
}
puts "eco patch: $ties tie cells split off"

# Dead gates: combinational cells whose outputs no longer reach a load, removed until none is left.
# An antenna diode is no load; it goes with its net.
proc removable {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [$inst getPlacementStatus] eq "FIXED"} { return 0 }
    if {[regexp {^sg13g2_(s?df|dl|s?lgcp|fill|antenna|decap)} $master]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}
set new_names [lmap inst $new_insts {$inst getName}]
set removed {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        if {[removable $inst]} { lappend dead [$inst getName] }
    }
    if {![llength $dead]} break
    foreach name $dead {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lappend removed $name
        set nets [lmap iterm [$inst getITerms] { set net [$iterm getNet]; if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue; set net }]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {$other ne $iterm} {
                        lappend removed [[$other getInst] getName]
                        odb::dbInst_destroy [$other getInst]
                    }
                }
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
}
set dead_new [llength [lmap name $removed { if {$name in $new_names} { set name } else continue }]]
set new_insts [lmap name $new_names { set inst [$block findInst $name]; if {$inst eq "NULL"} continue; set inst }]
puts "eco patch: $dead_new of the new cells had no load and went again"
puts "eco patch: [llength $removed] dead cells removed"

# Places: each new cell goes to the mean of the placed pins it connects, over a few rounds, since
# new cells also meet each other
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} { return {} }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 6} {incr round} {
    # the last rounds place what is still left by every net it has
    set relaxed [expr {$round >= 4}]
    set places {}
    foreach inst $new_insts {
        if {$relaxed && [$inst isPlaced]} continue
        set xs 0
        set ys 0
        set n 0
        set inputs_only 0
        foreach pattern $place_by_inputs {
            if {[string match $pattern [$inst getName]]} { set inputs_only 1 }
        }
        if {$relaxed} { set inputs_only 0 }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {$inputs_only && ![$iterm isInputSignal]} continue
            if {$inputs_only && [[$iterm getMTerm] getName] in {RESET_B SCD SCE}} continue
            if {!$relaxed && [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set point [pin_point $other]
                if {$point eq {}} continue
                incr xs [lindex $point 0]
                incr ys [lindex $point 1]
                incr n
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
                incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
                incr n
            }
        }
        if {$n} { dict set places $inst [list [expr {$xs / $n}] [expr {$ys / $n}]] }
    }
    dict for {inst point} $places {
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} { fail "[$inst getName] has no placed neighbour" }
}

# Leaf buffers for the new clock sinks. Old register S of a group has the path tap -> driver ->
# leaf net -> leaf buffer -> S. New mid buffers (the driver's cell) hang on the tap, each drives up to
# eight new leaf buffers (the leaf buffer's cell), and each of those up to eight new registers.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    fail "[$inst getName] has no input"
}

# Splits places (a list of {item x y}) into groups of at most size by halving along the longer side
proc cluster {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap i $items {lindex $i 1}]
    set ys [lmap i $items {lindex $i 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
    set groups [expr {int(ceil([llength $items] / double($size)))}]
    set half [expr {($groups / 2) * $size}]
    if {$half == 0} { set half $size }
    return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size] [cluster [lrange $sorted $half end] $size]]
}

proc centre {items} {
    set n [llength $items]
    set x [expr {round([tcl::mathop::+ {*}[lmap i $items {lindex $i 1}]] / double($n))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap i $items {lindex $i 2}]] / double($n))}]
    return [list $x $y]
}

set groups {}
dict for {reg sibling} $clock_of {
    dict lappend groups $sibling $reg
}
set clock_cells {}
set group_index 0

dict for {sibling regs} $groups {
    incr group_index
    set leaf_net [[find_pin [find_inst $sibling] CLK] getNet]
    set leaf_net_of($sibling) $leaf_net
    set leaf_buffer [[lindex [lmap t [$leaf_net getITerms] { if {[$t isOutputSignal]} { set t } else continue }] 0] getInst]
    set upper_net [[clock_input $leaf_buffer] getNet]
    set driver [[lindex [lmap t [$upper_net getITerms] { if {[$t isOutputSignal]} { set t } else continue }] 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        fail "$sibling: the leaf buffer's driver [$driver getName] is no buffer"
    }
    set tap [[clock_input $driver] getNet]
    set leaf_master [$leaf_buffer getMaster]
    set mid_master [$driver getMaster]
    set items {}
    foreach reg $regs {
        set inst [find_inst $reg]
        lappend items [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
    set leaves {}
    set k 0
    foreach members [cluster $items $::leaf_size] {
        set buffer [odb::dbInst_create $block $leaf_master "eco_clkleaf_${group_index}_[incr k]"]
        set net [odb::dbNet_create $block "eco_clknet_leaf_${group_index}_$k"]
        $net setSigType CLOCK
        [find_pin $buffer X] connect $net
        foreach member $members {
            set pin [find_pin [lindex $member 0] CLK]
            $pin disconnect
            $pin connect $net
        }
        $buffer setLocation {*}[centre $members]
        $buffer setPlacementStatus PLACED
        lappend leaves [list $buffer {*}[centre $members]]
        lappend clock_cells $buffer
    }
    set m 0
    foreach members [cluster $leaves $::mid_fanout] {
        set buffer [odb::dbInst_create $block $mid_master "eco_clkmid_${group_index}_[incr m]"]
        set net [odb::dbNet_create $block "eco_clknet_mid_${group_index}_$m"]
        $net setSigType CLOCK
        [find_pin $buffer X] connect $net
        [find_pin $buffer A] connect $tap
        foreach member $members {
            [find_pin [lindex $member 0] A] connect $net
        }
        $buffer setLocation {*}[centre $members]
        $buffer setPlacementStatus PLACED
        lappend clock_cells $buffer
    }
    set loads [llength [lmap t [$tap getITerms] { if {[$t isInputSignal]} { set t } else continue }]]
    puts "eco patch: clock group of $sibling: [llength $regs] registers, $k leaf and $m mid buffers on [$tap getName] (now $loads loads)"
    if {$loads > 8} { fail "tap [$tap getName] has $loads loads" }
}
set new_insts [concat $new_insts $clock_cells]

# Places for the new cells alone: the global placer, from the places above and with every start
# cell fixed, then legal sites
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
global_placement -skip_initial_place -skip_io -density $eco_density
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location
    if {$location ne [$inst getLocation]} {
        incr moved
        puts "eco patch: moved $name"
    }
}
if {$moved} { fail "$moved start cells moved" }

# Scan: the new registers of each group go into their sibling's chain right after it, in order
# of distance, and the flop that followed the sibling follows the last of them
set stitched 0
dict for {sibling regs} $groups {
    # the anchor: a flop on the sibling's leaf net that feeds one scan input
    set anchor NULL
    foreach candidate [lsort [lmap t [$leaf_net_of($sibling) getITerms] {[$t getInst] getName}]] {
        set inst [find_inst $candidate]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set next {}
        foreach iterm [[[find_pin $inst Q] getNet] getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
        }
        if {[llength $next] == 1} {
            set anchor $inst
            break
        }
    }
    if {$anchor eq "NULL"} { fail "no flop beside $sibling feeds a scan input" }
    set anchor_q [[find_pin $anchor Q] getNet]
    puts "eco patch: [llength $regs] scan flops follow [$anchor getName]"
    set enable [[find_pin $anchor SCE] getNet]
    set remaining [lmap reg $regs {find_inst $reg}]
    set box [$anchor getBBox]
    set here [list [$box xMin] [$box yMin]]
    set previous $anchor_q
    while {[llength $remaining]} {
        set best -1
        set best_distance 0
        set i 0
        foreach inst $remaining {
            set b [$inst getBBox]
            set distance [expr {abs([$b xMin] - [lindex $here 0]) + abs([$b yMin] - [lindex $here 1])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
            incr i
        }
        set inst [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        [find_pin $inst SCD] connect $previous
        [find_pin $inst SCE] connect $enable
        set previous [[find_pin $inst Q] getNet]
        set b [$inst getBBox]
        set here [list [$b xMin] [$b yMin]]
        incr stitched
    }
    set last [lindex $next 0]
    $last disconnect
    $last connect $previous
}
puts "eco patch: $stitched scan flops stitched"

# Diodes beside each new gate that a partition drives, as at the release's global route: the
# partition's abstract carries no antenna areas
set diode_master [$db findMaster $diode]
set diodes 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
        set from_partition 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} { set from_partition 1 }
        }
        if {!$from_partition} continue
        set diode [odb::dbInst_create $block $diode_master "eco_antenna_[incr diodes]"]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        lappend new_insts $diode
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco patch: $diodes diodes beside new gates that a partition drives"
connect_supplies

# Wires come off every net whose pins changed, so that the router wires it anew
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set key [$net getName]
    set now {}
    foreach t [$net getITerms] { lappend now "[[$t getInst] getName]/[[$t getMTerm] getName]" }
    foreach t [$net getBTerms] { lappend now [$t getName] }
    set now [lsort $now]
    if {[dict exists $start_pins $key] && [dict get $start_pins $key] eq $now} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco patch: wires taken off $unrouted nets"

# Records: removed and added cells, for the frozen check's exceptions and the run record
set out [open $build/$level/patch_cells.tsv w]
puts $out "# written by flow/fraser_roi_eco/patch.tcl: change, cell, master"
foreach name $removed {
    puts $out "[expr {$name in $new_names ? {dropped} : {removed}}]\t$name"
}
foreach inst $new_insts { puts $out "added\t[$inst getName]\t[[$inst getMaster] getName]" }
close $out
puts "eco patch: [llength $new_insts] cells added, [llength $removed] removed"

save_stage $level patch
