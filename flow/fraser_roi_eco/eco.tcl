# fraser_roi_eco: timing repair on the routed ECO, against a fresh extraction of its own wires with
# sign-off's rules and cell views. Start cells keep their cells and places: repair adds buffers and
# sizes the ECO's own cells only.

source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [layout_sdc $level $sdc flow]
set ::clock_tree_built 1
read_signoff_views $block_lefs $block_libs
read_def $build/$level/route.def
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Start cells stay locked and unsized through every repair and legalisation
set added [patch_added]
set start [hold_start_cells $added]
puts "eco: [dict size $start] start cells held"

# The kit's fanout limit, which the release set before its clock tree
set_max_fanout $cts_cluster [current_design]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_signoff_parasitics eco_round$round {slow fast}
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco round %d: setup WNS %.3f ns, hold WNS %.3f ns" $round $setup $hold]

    set before [cell_snapshot]
    remove_fillers
    repair_design -cap_margin $load_margin -slew_margin $load_margin
    if {$hold < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
    }
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    }
    detailed_placement
    connect_supplies
    if {[unroute_changed $before] == 0} break
    global_route
    detailed_route -output_drc $build/$level/eco.drc.rpt -verbose 1
}
check_antennas -report_file $build/$level/eco.antenna.rpt
release_start_cells $start
rename_repair_cells $start $added eco_

read_signoff_parasitics eco {slow fast}
report_stage $level eco
report_corners $build/$level/eco.timing.rpt
save_stage $level eco
