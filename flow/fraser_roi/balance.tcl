# fraser_roi APB tree balanced to the core tree, and hold repair, for scan shift
# In shift, scan_clk runs the core tree through the trunk and the APB tree from the west, so both
# trees share one clock. The APB tree is about 3 ns the shorter of the two, which shows as hold
# misses on shift and on the APB ports. Delay cells at the APB test mux's output make up the
# difference of the means, measured at the slow corner; func_a and func_b time pclk on its own.
# The gated configuration shadows sit about 1 ns behind that mean, so the paths into them from the
# APB side get hold cells here, where the shift constraints are loaded.

source [file join [file dirname [info script]] setup.tcl]
set shift_sdc [layout_sdc $level $constraints_folder/scan_shift.sdc shift]
set ::clock_tree_built 1
open_stage $level grt $shift_sdc [list $partition_lef] $partition_libs {slow fast}
keep_port_buffers

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction

set block [ord::get_db_block]
set core_mux [$block findInst u_clk_ctrl.u_core_mux.u_cell]
set apb_mux [$block findInst u_clk_ctrl.u_apb_mux.u_cell]
set core_pins [clock_tree_registers [[$core_mux findITerm X] getNet]]
set apb_pins [clock_tree_registers [[$apb_mux findITerm X] getNet]]

proc mean_latency {latencies pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set name [string map {\\ {}} $pin]
        if {[dict exists $latencies $name]} {
            set total [expr {$total + [dict get $latencies $name]}]
            incr count
        }
    }
    expr {$count ? $total / $count : 0.0}
}

proc tree_gap {} {
    global core_pins apb_pins
    estimate_parasitics -placement
    set latencies {}
    dict for {pin time} [dict get [::clock_arrival::sinks scan_clk] slow] {
        dict set latencies [string map {\\ {}} [get_full_name $pin]] $time
    }
    expr {[mean_latency $latencies $core_pins] - [mean_latency $latencies $apb_pins]}
}

# Delay cells, one at a time, until the APB tree leads by about balance_lead
# The APB chain's scan input is timed on the core clock in func_a and func_b, which leaves its wire
# no room for hold cells, so the APB tree is left that much ahead of the core tree in shift.
# A level that names a balance_driver puts that buffer behind the first delay cell, and it drives
# the tree in the cells' place.
lassign [[$apb_mux findITerm X] getAvgXY] found x y
set tree_root [[$apb_mux findITerm X] getNet]
set gap [tree_gap]
puts [format "balance: core tree %.3f ns behind the APB tree" $gap]
set added 0
while {$gap > $balance_lead + $balance_step / 2 && $added < $balance_cells} {
    set net [[$apb_mux findITerm X] getNet]
    insert_buffer -buffer_cell $balance_cell -net [$net getName] -location [list [microns $x] [microns $y]] \
        -buffer_name apb_balance -net_name apb_balance
    incr added
    if {$added == 1 && $balance_driver ne {}} {
        set driver [insert_buffer -buffer_cell $balance_driver -net [$tree_root getName] -location [list [microns $x] [microns $y]] \
            -buffer_name apb_balance_driver -net_name apb_balance_driver]
        [[[$block findInst [get_full_name $driver]] findITerm X] getNet] setSigType CLOCK
        set_dont_touch $driver
    }
    set gap [tree_gap]
    puts [format "balance: %d cells, gap %.3f ns" $added $gap]
}
detailed_placement

# Shift hold
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin -hold_beyond $shift_hold_beyond
detailed_placement

estimate_parasitics -placement
report_stage $level balance
report_corners $build/$level/balance.timing.rpt
save_stage $level balance
