# fraser_roi_eco: routing of the changed nets, with the rest of the released wiring in place

source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [layout_sdc $level $sdc flow]
set ::clock_tree_built 1
open_stage $level patch $flow_sdc $block_lefs $block_libs {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/$level/route.congestion.rpt
detailed_route -output_drc $build/$level/route.drc.rpt -verbose 1
check_antennas -report_file $build/$level/route.antenna.rpt

extract_parasitics
report_stage $level route
report_corners $build/$level/route.timing.rpt
save_stage $level route
