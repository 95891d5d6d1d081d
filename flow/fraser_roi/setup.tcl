# fraser_roi settings by stage

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach part {kit stage scan report} {
    source $flow_dir/common/$part.tcl
}

set level fraser_roi
set netlist $build/$level/synth.v
set sdc constraints/$level/func_a.sdc
set partition roi_partition
set partition_lef $build/$partition/$partition.lef
set partition_lib $build/$partition/${partition}_slow.lib

# Floorplan
# The die is 3:1. The partitions sit in a row along the south edge above a 20 um strip for the
# ADC port buffers, with 20 um margins west and east and channels of at most 30 um between them.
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
