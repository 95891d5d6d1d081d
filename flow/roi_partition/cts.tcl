# roi_partition clock tree and timing repair at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [layout_sdc $level $sdc flow]
open_stage $level scan $flow_sdc {} {} {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction
estimate_parasitics -placement

# Tree
clock_tree_synthesis -sink_clustering_size $cts_cluster -max_skew $cts_max_skew -max_slew $cts_max_slew {*}$cts_options
detailed_placement
shape_clock_tree

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $flow_sdc

# Repair
estimate_parasitics -placement
repair_design -cap_margin $load_margin -slew_margin $load_margin -max_wire_length $max_wire
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

estimate_parasitics -placement
report_stage $level cts
report_corners $build/$level/cts.timing.rpt
report_clock_skew >> $build/$level/cts.timing.rpt
save_stage $level cts
