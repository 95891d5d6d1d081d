# fraser_roi_eco: hold repair in scan shift, where scan_clk runs the APB tree and the core tree
# together. The new shadows hang on the core tree by the map and the merger, about a nanosecond
# behind the APB side's transfer registers that feed them, as the released shadows were before the
# release's balance stage gave their inputs hold cells. The same is done here, on sign-off's
# extraction and cell views, with the start cells held.

source [file join [file dirname [info script]] setup.tcl]
file delete -force $build/$level/shift.timing.rpt
set shift_sdc [layout_sdc $level constraints/fraser_roi/scan_shift.sdc shift]
set ::clock_tree_built 1
read_signoff_views $block_lefs [dict create slow [dict get $block_libs slow] typ $build/$partition/${partition}_typ.lib fast [dict get $block_libs fast]] $shift_hold_corners
read_def $build/$level/eco.def
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [string match FILLER* $name]} continue
    dict set start $name 1
}
set added {}
set in [open $build/$level/patch_cells.tsv]
foreach line [split [read $in] \n] {
    lassign [split $line \t] change name
    if {$change eq "added"} {
        dict unset start $name
        dict set added $name 1
    }
}
close $in
# cells that the ECO stage added and named already
set renamed_before {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} { dict set renamed_before [$inst getName] 1 }
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
puts "shift: [dict size $start] start cells held"

set_max_fanout $cts_cluster [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc read_signoff_parasitics {name} {
    global build level
    signoff_extraction $build/$level/$name.spef
    foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
        exec python3 scripts/spef_corner.py $build/$level/$name.spef $build/$level/${name}_$corner.spef --corner $corner --scale $scale
        read_spef -corner $corner $build/$level/${name}_$corner.spef
    }
}

for {set round 1} {$round <= 2} {incr round} {
    read_signoff_parasitics shift_round$round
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

foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
# Repair cells take the ECO's prefix, as in the ECO stage
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [dict exists $added $name] || [dict exists $renamed_before $name] || [string match FILLER* $name]} continue
    if {![$inst rename "eco_shift_$name"]} { puts "shift: FAIL, can't rename $name"; exit 1 }
    incr renamed
}
puts "shift: $renamed repair cells renamed"

read_signoff_parasitics shift
report_corners $build/$level/shift.timing.rpt
save_stage $level shift
