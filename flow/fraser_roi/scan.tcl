# fraser_roi scan chains, port buffers and design repair, on the first placement

source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [layout_sdc $level $sdc flow]
open_stage $level place $flow_sdc [list $partition_lef] [list $partition_lib]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction

# Flops by tree
# A flop belongs to the tree of the test mux that clocks it, directly or through a clock gate.
set block [ord::get_db_block]
set core_root [[[$block findInst u_clk_ctrl.u_core_mux.u_cell] findITerm X] getNet]
set apb_root [[[$block findInst u_clk_ctrl.u_apb_mux.u_cell] findITerm X] getNet]
set core_flops {}
set apb_flops {}
set apb_free {}
foreach name [scan_flops $scan_flop] {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net eq $apb_root} { lappend apb_free $name }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    if {$net eq $core_root} {
        lappend core_flops $name
    } elseif {$net eq $apb_root} {
        lappend apb_flops $name
    } else {
        error "scan: $name is on neither the core nor the APB tree"
    }
}

# Chains
# Chains are shared out by flop count, at least one to each tree, and no chain mixes the trees.
# The APB chain starts at the ungated APB flop nearest its scan input. In func_a and func_b that
# input is timed on the core clock into pclk, which leaves its wire under a nanosecond, and a gated
# first flop would need more than that in hold cells for shift.
set apb_chains [expr {max(1, round(double($scan_chains) * [llength $apb_flops] / ([llength $apb_flops] + [llength $core_flops])))}]
set core_chains [expr {$scan_chains - $apb_chains}]
set apb_input [$block findBTerm "scan_in\[[expr {$scan_first + $core_chains}]\]"]
lassign [$apb_input getFirstPinLocation] found port_x port_y
set lead ""
set nearest 1e12
foreach name $apb_free {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set lead $name
    }
}
puts "scan: APB chain starts at $lead"
stitch_scan_chains $scan_flop [list [list core $core_chains $core_flops] [list apb $apb_chains $apb_flops $lead]] $scan_first $scan_band

# Port buffers and design repair, scan_en's tree included
buffer_ports

buffer_bare_inputs
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire
detailed_placement
keep_port_buffers

estimate_parasitics -placement
report_stage $level scan
save_stage $level scan
