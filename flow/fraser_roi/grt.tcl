# fraser_roi global route, antenna protection at the partitions and repair on routed estimates

source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [layout_sdc $level $sdc flow]
set ::clock_tree_built 1
open_stage $level cts $flow_sdc [list $partition_lef] $partition_libs {slow fast}
keep_port_buffers

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction

# Diodes at the partitions
# The abstract carries no antenna areas, so a long top wire into a partition input, or from a
# partition output to our gates, passes check_antennas unseen. A diode goes beside each partition
# input pin and beside each gate that a partition drives.
set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster $diode]
set core [$block getCoreArea]
set row [dbu 3.78]
set count 0
proc add_diode {net x y} {
    global block diode_master core row count
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row)}]
    set inst [odb::dbInst_create $block $diode_master "antenna_partition_$count"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$pin isInputSignal]} {
            set shape [$pin getBBox]
            set y [expr {[$shape yMin] > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + [dbu 6.0] : [$box yMin] - [dbu 6.0] - $row}]
            add_diode $net [$shape xMin] $y
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna: $count diodes at the partitions"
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
