# roi_partition global route, input antenna protection and repair on routed estimates

source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [layout_sdc $level $sdc flow]
set ::clock_tree_built 1
open_stage $level cts $flow_sdc {} {} {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction

# Input diodes
# The abstract carries no antenna areas, so the top's wires into our inputs are unchecked there.
# Each input gets a diode beside its pin.
set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster $diode]
set core [$block getCoreArea]
set row [dbu 3.78]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {[$box yMin] > [$core yMax] / 2 ? [$core yMax] - $row : [$core yMin]}]
    set name "antenna_[string map {[ _ ] _} [$port getName]]"
    set inst [odb::dbInst_create $block $diode_master $name]
    [$inst findITerm A] connect [$port getNet]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
connect_supplies
detailed_placement

# Route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/$level/grt.congestion.rpt
repair_antennas $diode -ratio_margin $antenna_margin

# Repair on routed estimates
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -cap_margin $load_margin -slew_margin $load_margin -max_wire_length $max_wire
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage $level grt
report_corners $build/$level/grt.timing.rpt
save_stage $level grt
