# Scan flop swap: every plain flop becomes its scan twin, with SCE on scan_en and SCD on its own Q
# until the chains are stitched after placement. Flops clocked straight from a net in skip_clocks keep
# their plain cell (the clock mux control).

proc swap_scan_flops {plain scan enable_port {skip_clocks {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_master [$db findMaster $scan]
    set enable [[$block findBTerm $enable_port] getNet]
    set skip_nets {}
    foreach port $skip_clocks {
        lappend skip_nets [[$block findBTerm $port] getNet]
    }

    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock in $skip_nets} continue

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK RESET_B Q} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        [$twin findITerm SCE] connect $enable
        if {[dict get $nets Q] ne "NULL"} { [$twin findITerm SCD] connect [dict get $nets Q] }
        if {$status ne "NONE"} {
            $twin setLocation {*}$location
            $twin setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to $scan"
    return $swapped
}

# Chain stitching by location
# Flops are ordered along a serpentine of east-west bands from north to south and cut into chains of
# equal length. The first stage of a synchronizer is always followed by its second stage, so that its
# output feeds that flop alone and never a port or another chain. groups is a list of
# {name chains {flop names} ?lead?}, where lead names a flop that starts the group's first chain;
# chain k of the whole list uses scan_in[first + k] and scan_out[first + k].

proc scan_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {-int([microns $y] / $band)}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 3]
    }

    # Second stages move up behind their first stage
    set block [ord::get_db_block]
    set seconds {}
    foreach inst $order {
        set name [$inst getName]
        if {[string first stage1 $name] < 0} continue
        set second [$block findInst [string map {stage1 stage2} $name]]
        if {$second ne "NULL"} { dict set seconds $name $second }
    }
    set moved [lmap second [dict values $seconds] { $second getName }]
    set paired {}
    foreach inst $order {
        set name [$inst getName]
        if {$name in $moved} continue
        lappend paired $inst
        if {[dict exists $seconds $name]} { lappend paired [dict get $seconds $name] }
    }
    return $paired
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Frees an output port from the tie cell that holds it in the netlist
proc free_output {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} return
    $port disconnect
    set others 0
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} { incr others }
    }
    if {$others == 0 && [llength [$net getBTerms]] == 0} {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy $net
    }
}

proc stitch_scan_chains {scan groups first {band 40.0}} {
    set block [ord::get_db_block]
    set chain $first
    set lengths {}
    foreach group $groups {
        lassign $group label count names lead
        set insts [lmap name $names { $block findInst $name }]
        set order [scan_order $insts $band]
        if {$lead ne ""} {
            set inst [$block findInst $lead]
            set order [linsert [lsearch -all -inline -not -exact $order $inst] 0 $inst]
        }
        set total [llength $order]

        # Cuts fall evenly, one later where they would split a synchronizer
        set cuts {0}
        for {set k 1} {$k < $count} {incr k} {
            set cut [expr {($k * $total + $count / 2) / $count}]
            if {[string first stage1 [[lindex $order [expr {$cut - 1}]] getName]] >= 0} { incr cut }
            lappend cuts $cut
        }
        lappend cuts $total

        for {set k 0} {$k < $count} {incr k} {
            set members [lrange $order [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $members {
                set pin [$inst findITerm SCD]
                $pin disconnect
                $pin connect $previous
                set q [$inst findITerm Q]
                if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$inst getName]_scan"] }
                set previous [$q getNet]
            }
            free_output "scan_out\[$chain\]"
            [$block findBTerm "scan_out\[$chain\]"] connect $previous
            lappend lengths "$label:[llength $members]"
            incr chain
        }
    }
    puts "scan: chains [join $lengths {, }]"
    return $lengths
}

# Every drive strength of the scan flop counts, since placement may have resized some.
proc scan_flops {scan} {
    set family [regsub {_[0-9]+$} $scan {_*}]
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $family [[$inst getMaster] getName]]} { lappend names [$inst getName] }
    }
    return $names
}
