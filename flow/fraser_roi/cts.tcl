# fraser_roi clock trunk, leaf trees and timing repair at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [layout_sdc $level $sdc flow]
open_stage $level scan $flow_sdc [list $partition_lef] $partition_libs {slow fast}
keep_port_buffers

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires
set_kit_extraction

# Trunk geometry
# The partitions' clock pins lie at the same point of each north edge. The bar's centre lies midway
# between the two middle pins, each half's centre midway between its two pins, so every way from
# the root to a pin has the same length.
set db [ord::get_db]
set block [ord::get_db_block]
set core_root [[[$block findInst u_clk_ctrl.u_core_mux.u_cell] findITerm X] getNet]
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]} }]]
set pins {}
foreach inst $partitions {
    set box [[$inst findITerm clk] getBBox]
    lappend pins [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_top [microns [$box yMax]]
}
set bar_y [expr {$pin_top + $trunk_offset}]
set left_x [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}]
set right_x [expr {([lindex $pins 2] + [lindex $pins 3]) / 2}]
set centre_x [expr {($left_x + $right_x) / 2}]

proc trunk_cell {name x y} {
    global trunk_buffer core_margin
    set master [[ord::get_db] findMaster $trunk_buffer]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set row [expr {round(($y - $core_margin) / 3.78)}]
    set left [expr {round(($x - [microns [$master getWidth]] / 2) / 0.48) * 0.48}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [dbu $left] [dbu [expr {$core_margin + $row * 3.78}]]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {inst net} {
    [$inst findITerm A] connect $net
}

proc output_net {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Trunk cells and nets
set root [trunk_cell clk_trunk_root_buffer $centre_x $bar_y]
set left [trunk_cell clk_trunk_left_buffer $left_x $bar_y]
set right [trunk_cell clk_trunk_right_buffer $right_x $bar_y]
set root_net [output_net $root clk_trunk_root]
set left_net [output_net $left clk_trunk_left]
set right_net [output_net $right clk_trunk_right]
drive $left $root_net
drive $right $root_net
set taps {}
set tap_nets {}
foreach x $pins index {0 1 2 3} {
    set tap [trunk_cell clk_tap${index}_buffer $x $bar_y]
    drive $tap [expr {$index < 2 ? $left_net : $right_net}]
    lappend taps $tap
    lappend tap_nets [output_net $tap clk_tap$index]
}

# Sinks onto the taps
# Each partition takes its own tap. The top's registers and clock gates take the tap of the
# partition below them, so that each leaf tree stays within one partition's width.
set bounds {}
foreach a [lrange $pins 0 end-1] b [lrange $pins 1 end] { lappend bounds [expr {($a + $b) / 2}] }
set moved 0
foreach pin [$core_root getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set index [lsearch $partitions $inst]
    if {$index < 0} {
        set x [microns [lindex [$inst getLocation] 0]]
        set index 0
        foreach bound $bounds { if {$x > $bound} { incr index } }
    }
    $pin disconnect
    $pin connect [lindex $tap_nets $index]
    incr moved
}
drive $root $core_root
puts "trunk: $moved sinks on four taps at x [join [lmap x $pins {format %.2f $x}] {, }], bar at y [format %.2f $bar_y]"

detailed_placement
foreach inst [concat $root $left $right $taps] { $inst setPlacementStatus FIRM }
set_net_routing -layers $trunk_layers [list [$core_root getName] clk_trunk_root clk_trunk_left clk_trunk_right]
set_dont_touch [list [$core_root getName] clk_trunk_root clk_trunk_left clk_trunk_right]

# Leaf trees
# Trees are built below the taps, behind the top's clock gates, on the APB tree and on the two pad
# clocks that run the mux control. The partitions' pins carry their internal latency from the
# Liberty view, against which the leaf trees of the top's registers are balanced.
# The builder counts the latency behind a clock gate only where the gate's own tree already
# stands. Built in one call, the gated registers came 0.8 ns after the rest, so the gated nets
# get their trees first and the trees below the taps are built on top of them.
set tree_nets [lmap net $tap_nets { $net getName }]
set apb_root [[[$block findInst u_clk_ctrl.u_apb_mux.u_cell] findITerm X] getNet]
lappend tree_nets [$apb_root getName]
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set source [[$inst findITerm CLK] getNet]
    if {[$source getName] in $tree_nets} { lappend gated_nets [[[$inst findITerm GCLK] getNet] getName] }
}
foreach port {clk_a clk_b} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
# The kit's fanout limit binds the trees' upper levels too. The builder keeps to it there only when
# the design states it: without it, one tap drove 14 branches.
set_max_fanout $cts_cluster [current_design]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $cts_cluster -max_skew $cts_max_skew -max_slew $cts_max_slew {*}$cts_options
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cts_cluster -max_skew $cts_max_skew -max_slew $cts_max_slew {*}$cts_options
detailed_placement
shape_clock_tree

# Port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $flow_sdc

# Port registers near the mean
# Sign-off bounds the skew of port registers against the clock's mean. Each leaf net of port
# registers that still lead the mean by more than port_window gets a delay cell in front of them.
estimate_parasitics -placement
set latencies [dict get [::clock_arrival::sinks clk_a] slow]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set early {}
foreach name [port_registers {clk_a clk_b pclk scan_clk scan_en test_mode rst_n presetn clk_sel}] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq "" || ![dict exists $latencies $pin]} continue
    if {[dict get $latencies $pin] > $mean - $port_window} continue
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    dict lappend early [$net getName] [get_full_name $pin]
}
set added {}
dict for {net pins} $early {
    lappend added [insert_buffer -buffer_cell $port_delay_cell -load_pins $pins -buffer_name port_clock -net_name port_clock]
}
if {[llength $added]} { set_dont_touch $added }
puts [format "ports: mean latency %.3f ns, %d leaf nets delayed" $mean [dict size $early]]
detailed_placement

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
