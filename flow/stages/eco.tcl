# Timing ECO on the routed block, from extracted wires

set flow_sdc [layout_sdc $level $sdc flow]
set ::clock_tree_built 1
open_stage $level route $flow_sdc $block_lefs $block_libs {slow fast}
repair_opened

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Repair works from the extracted wires only once they come back as SPEF. Loads are held to a
# margin under their limits, since the slow corner's extraction at sign-off adds 12% to our rules.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_extraction eco
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco round %d: setup WNS %.3f ns, hold WNS %.3f ns" $round $setup $hold]

    # Repair
    set before [cell_snapshot]
    remove_fillers
    repair_design -cap_margin $load_margin -slew_margin $load_margin
    if {$hold < $eco_hold_floor} {
        repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    }
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves {*}$eco_setup_options
    }
    detailed_placement
    filler_placement $fill_cells
    connect_supplies

    # Route the changed nets
    if {[unroute_changed $before] == 0} break
    global_route
    detailed_route -output_drc $build/$level/eco.drc.rpt -verbose 1
}

read_extraction eco
report_stage $level eco
report_corners $build/$level/eco.timing.rpt
save_stage $level eco
