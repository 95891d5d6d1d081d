# roi_partition settings by stage

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach part {kit stage scan report} {
    source $flow_dir/common/$part.tcl
}

set level roi_partition
set module roi_partition
set netlist $build/$level/synth.v
set constraints_folder constraints/$level
set sdc $constraints_folder/func_a.sdc

# Floorplan
# The outline is fixed at the 1,159.68 x 1,243.62 um recorded at RTL freeze, so that a later change
# moves the utilization and not the outline. The core is 2,396 sites (1,150.08 um: the SRAM stack of
# 702.83 um and a 447 um logic column) by 327 rows, which gave 52% starting utilization then; the
# floorplan check still holds the start to 52%.
set utilization 0.52
set core_sites 2396
set core_rows 327
set core_margin_x 4.8
set core_margin_y 3.78
set sram_channel 60.0
set macro_halo 4.0

# Pins
set pin_layer Metal4
set adc_pins {adc_data* adc_valid adc_sof}
set adc_span 200.0
set clock_pin clk
set clock_pin_x 575.04

# Grid
set rail_width 0.44
set sram_strap_width 2.2
set sram_strap_pitch 25.2
set strap_top_width 4.0
set strap_top_pitch 75.6
set strap_top_offset 13.6
set logic_strap_width 0

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density 0.60

# Routed stages
# The block has no hardened blocks inside and routes after global route.
set block_lefs {}
set block_libs {}
set route_from grt
proc repair_opened {} {}

# Scan
set scan_chains 4
set scan_band 40.0

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. Slew is
# aimed at the slow corner, which leaves the typical corner well under the 150 ps clock-pin limit.
set cts_cluster 8
set cts_max_skew 0.15
set cts_max_slew 0.20

# Timing repair
# The SRAM inputs need about 1 ns of hold at the slow corner, and a smaller margin left misses at
# sign-off, so every hold end is padded to 0.1 ns.
set hold_margin 0.1
set setup_margin 0.05

# Global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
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

# ECO on the routed block
# Hold ends under the floor are padded to the margin again: sign-off takes 12% off the wire
# capacitance at the fast corner, which our extraction does not.
set eco_rounds 2
set eco_hold_floor 0.05

# Respin
# A respin level (FLOW_LEVEL) runs these stage scripts with these settings, then its own.
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne $level} {
    source [file join $flow_dir $::env(FLOW_LEVEL) setup.tcl]
}
