# fraser_roi_eco: hold repair in scan shift, where scan_clk runs the APB tree and the core tree
# together. The APB side's new transfer registers feed the new shadows on the core tree, which runs
# behind it in shift, as the released shadows did before the release's balance stage gave their
# inputs hold cells. The same is done here, on sign-off's extraction and cell views at all three
# corners, with the start cells held.

source [file join [file dirname [info script]] setup.tcl]
file delete -force $build/$level/shift.timing.rpt
set shift_sdc [layout_sdc $level constraints/fraser_roi/scan_shift.sdc shift]
set ::clock_tree_built 1
read_signoff_views $block_lefs [dict create slow [dict get $block_libs slow] typ $build/$partition/${partition}_typ.lib fast [dict get $block_libs fast]] $shift_hold_corners
read_def $build/$level/eco.def
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

set added [patch_added]
set start [hold_start_cells $added]
puts "shift: [dict size $start] start cells held"

set_max_fanout $cts_cluster [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

for {set round 1} {$round <= 2} {incr round} {
    read_signoff_parasitics shift_round$round $shift_hold_corners
    set hold [sta::worst_slack -min]
    puts [format "shift round %d: hold WNS %.3f ns" $round $hold]
    if {$hold >= $eco_shift_hold_margin} break
    set before [cell_snapshot]
    remove_fillers
    repair_timing -hold -hold_margin $eco_shift_hold_margin -skip_cell_moves
    detailed_placement
    connect_supplies
    if {[unroute_changed $before] == 0} break
    global_route
    detailed_route -output_drc $build/$level/shift.drc.rpt -verbose 1
}
check_antennas -report_file $build/$level/shift.antenna.rpt
release_start_cells $start
rename_repair_cells $start $added eco_shift_

read_signoff_parasitics shift $shift_hold_corners
report_corners $build/$level/shift.timing.rpt
save_stage $level shift
