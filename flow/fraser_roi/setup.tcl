# fraser_roi settings by stage

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach part {kit stage scan report} {
    source $flow_dir/common/$part.tcl
}

set level fraser_roi
set module fraser_roi
set netlist $build/$level/synth.v
set constraints_folder constraints/$level
set sdc $constraints_folder/func_a.sdc
set partition roi_partition
set partition_view $build/$partition/$partition
set partition_lef $partition_view.lef
set partition_lib ${partition_view}_slow.lib

# Floorplan
# The die is fixed at the 4,768.8 x 1,591.38 um (3:1) recorded at RTL freeze: four partitions of
# 1,159.68 um with 30 um channels and 20 um margins west and east, and a height of a third of that
# rounded up to whole rows. The partitions sit in a row along the south edge above a 20 um strip
# for the ADC port buffers.
set die_width 4768.8
set die_height 1591.38
set aspect 3.0
set edge_margin 20.0
set south_strip 20.0
set partition_channel 30.0
set core_margin 3.78
set partition_halo 6.0

# Pins
set adc_span 200.0
set stream_span 600.0
set west_pins {clk_a clk_b pclk scan_clk clk_sel rst_n presetn test_mode scan_en scan_in* scan_out*
               paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}
set north_pins {prim_* wave_*}

# Grid
# TopMetal2 lines wider than 5 um keep at least 5 um from their neighbours (TM2.bR): the VDD and
# VSS straps of a pair stand (pitch / 2 - width) = 34 um apart.
set rail_width 0.44
set band_strap_width 4.0
set band_strap_pitch 75.6
set band_strap_offset 13.6
set tm2_strap_width 6.0
set tm2_strap_pitch 80.0
set tm2_strap_offset 20.0

# Routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set place_density 0.50
set strip_logic 1
set partition_libs [dict create slow $partition_lib fast ${partition_view}_fast.lib]

# Routed stages
# The partitions come in as blocks, and the top routes after the APB tree balance.
set block_lefs [list $partition_lef]
set block_libs $partition_libs
set route_from balance
proc repair_opened {} { keep_port_buffers }

# Clock control
# The core clock mux, its OR and both gates sit at the centre of the top band, where the trunk
# starts. The APB test mux stays free, near the APB registers in the west.
set clock_cells {u_clk_ctrl.u_core_mux.u_cell u_clk_ctrl.u_or.u_cell u_clk_ctrl.u_gate_a.u_cell u_clk_ctrl.u_gate_b.u_cell}

# Scan
set scan_chains 4
set scan_first 16
set scan_band 40.0

# Clock trunk
# Buffers at the root, at the two bar centres and above each partition's clock pin. The bar runs
# east-west 16 um above the partitions and the trunk keeps to Metal5 and TopMetal1.
set trunk_buffer sg13g2_buf_16
set trunk_offset 16.0
set trunk_layers Metal5-TopMetal1

# Clock tree
set cts_cluster 8
set cts_max_skew 0.15
set cts_max_slew 0.20
set port_window 0.3
set port_delay_cell sg13g2_dlygate4sd1_1

# Timing repair
set hold_margin 0.1
set setup_margin 0.05

# Global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set diode sg13g2_antennanp
set antenna_margin 30

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Slew and load repair keep this share (percent) of each limit in hand for extraction at sign-off.
# Long wires are cut before routing: a 3.4 mm net behind one inverter read a 2.7 ns slew at
# sign-off, five times our own extraction's figure. Below 1.5 mm the repeaters cost more delay
# than they save, and on the routed block they only tear up the routes.
set load_margin 15
set max_wire 1500

# ECO on the routed top
# Hold ends under the margin are padded to it again: sign-off takes 12% off the wire capacitance at
# the fast corner, which our extraction does not. With a floor of 0.05 ns an APB input left at
# 0.057 ns by our extraction went unrepaired and read 0.076 ns at sign-off.
set eco_rounds 2
set eco_hold_floor $hold_margin

# APB tree balance for scan shift
set balance_cell sg13g2_dlygate4sd3_1
set balance_step 0.6
set balance_lead 0.6
set balance_cells 12
set balance_driver {}

# Shift hold is repaired before routing, against port budgets at the mean of the top's registers
# alone, where sign-off's mean takes in the partitions' registers too. Every end that repair takes
# on is padded 0.05 ns past the margin, since an input port path repaired to 0.15 ns came out of the
# flat check 0.020 ns short at the fast corner.
set shift_hold_margin 0.15
set shift_hold_beyond 0.05

# buffer_ports passes over inputs under case analysis (rst_n in shift), so every input that still
# meets a cell other than a buffer or a hold delay cell gets one.
proc buffer_bare_inputs {} {
    set block [ord::get_db_block]
    set added 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getName] in {clk_a clk_b pclk scan_clk}} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[$master isBlock] || ![string match "sg13g2_buf_*" [$master getName]] && ![string match "sg13g2_dlygate*" [$master getName]]} { set bare 1 }
        }
        if {$bare} {
            set name [string map {[ _ ] _} [$port getName]]_input
            insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name $name -net_name $name
            incr added
        }
    }
    puts "port buffers: $added inputs buffered"
}

# Timing repair in later stages may move the loads of a port buffer onto the port's own net (setup
# repair put the reset synchronizer flops on rst_n). Each stage after scan marks every input's port
# net dont_touch once it meets only buffers, hold delay cells or partition pins.
proc keep_port_buffers {} {
    set block [ord::get_db_block]
    set kept 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getName] in {clk_a clk_b pclk scan_clk}} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set buffered 1
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {![string match "sg13g2_buf_*" [$master getName]] && ![string match "sg13g2_dlygate*" [$master getName]]} { set buffered 0 }
        }
        if {$buffered} {
            $net setDoNotTouch 1
            incr kept
        }
    }
    puts "port buffers: $kept input nets kept"
}

# Respin
# A respin level (FLOW_LEVEL) runs these stage scripts with these settings, then its own.
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne $level} {
    source [file join $flow_dir $::env(FLOW_LEVEL) setup.tcl]
}
