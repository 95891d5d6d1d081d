# roi_partition scan chains, port buffers and design repair, on the first placement

source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [layout_sdc $level $sdc flow]
open_stage $level place $flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction

# Chains
stitch_scan_chains $scan_flop [list [list core $scan_chains [scan_flops $scan_flop]]] 0 $scan_band

# Port buffers and design repair, scan_en's tree included
buffer_ports
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire
detailed_placement

estimate_parasitics -placement
report_stage $level scan
save_stage $level scan
