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

set block [ord::get_db_block]
set added {}
set removed {}
set in [open $build/$level/patch_cells.tsv]
foreach line [split [read $in] \n] {
    lassign [split $line \t] change name
    if {$change eq "added"} { dict set added $name 1 }
    if {$change eq "removed"} { dict set removed $name 1 }
}
close $in
set start_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![string match FILLER* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend start_cells [$inst getName]
    }
}
puts "eco: [llength $start_cells] start cells held"

# The kit's fanout limit, which the release set before its clock tree
set_max_fanout $cts_cluster [current_design]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc read_signoff_parasitics {name} {
    global build level
    signoff_extraction $build/$level/$name.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec python3 scripts/spef_corner.py $build/$level/$name.spef $build/$level/${name}_$corner.spef --corner $corner --scale $scale
        read_spef -corner $corner $build/$level/${name}_$corner.spef
    }
}

proc lock_start {status} {
    global block start_cells
    foreach name $start_cells {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} { $inst setPlacementStatus $status }
    }
}

# Start cells stay locked through every repair and legalisation
lock_start LOCKED

for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_signoff_parasitics eco_round$round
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
lock_start PLACED

# Repair names its cells by a counter, and may give a new cell the name of a dead gate that the
# patch removed: such cells, and every other cell that repair made, take the ECO's prefix.
set start_names [dict create {*}[join [lmap name $start_cells {list $name 1}]]]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name] || [dict exists $added $name] || [string match FILLER* $name]} continue
    if {![$inst rename "eco_$name"]} { puts "eco: FAIL, can't rename $name"; exit 1 }
    incr renamed
}
puts "eco: $renamed repair cells renamed"

read_signoff_parasitics eco
report_stage $level eco
report_corners $build/$level/eco.timing.rpt
save_stage $level eco
