# Fill and detailed route

set flow_sdc [layout_sdc $level $sdc flow]
set ::clock_tree_built 1
open_stage $level $route_from $flow_sdc $block_lefs $block_libs {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction

# Fill
# Plain fill cells only: decap cells break M1.b. Placed ahead of the router, they route clean.
filler_placement $fill_cells
connect_supplies

# Route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/$level/route.congestion.rpt
detailed_route -output_drc $build/$level/route.drc.rpt -verbose 1
check_antennas -report_file $build/$level/route.antenna.rpt

save_stage $level route
