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
