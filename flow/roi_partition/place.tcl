# roi_partition global placement, timed at the slow corner in func_a

source [file join [file dirname [info script]] setup.tcl]
open_stage $level pdn $sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires

# Placement
global_placement -timing_driven -density $place_density
detailed_placement

estimate_parasitics -placement
report_stage $level place
save_stage $level place
