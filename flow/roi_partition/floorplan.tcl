# roi_partition floorplan: outline, SRAM stack, rows, pins and scan flops

source [file join [file dirname [info script]] setup.tcl]

read_kit slow
read_verilog $netlist
link_design $module
read_sdc $sdc

# Outline
# Utilization counts every flop as the scan flop that it becomes below.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_gain [expr {[microns [[$db findMaster $scan_flop] getWidth]] - [microns [[$db findMaster $plain_flop] getWidth]]}]
set row_height [microns [[$db findMaster $plain_flop] getHeight]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    if {[$master getName] eq $plain_flop} {
        set width [expr {$width + $scan_gain}]
    }
    set area [expr {$width * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.48
set core_x1 [expr {$core_margin_x + $core_sites * $site_width}]
set core_y1 [expr {$core_margin_y + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
set core_area [expr {$core_sites * $site_width * $core_rows * $row_height}]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, start %.1f%%" \
    $cell_area $macro_area [expr {$core_sites * $site_width}] [expr {$core_rows * $row_height}] $die_x1 $die_y1 \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]
make_kit_tracks

# SRAM stack on the west edge, south to north
# The 256x32 and the first 512x32 are mirrored so that their pins, on the south edge of the
# unmirrored macro, face north. The second 512x32 faces south into the channel that it shares
# with the first.
proc masters_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set filter_sram [masters_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set buffer_srams [masters_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set stack [list [lindex $filter_sram 0] MX [lindex $buffer_srams 0] MX [lindex $buffer_srams 1] R0]
set y $core_margin_y
foreach {inst orientation} $stack {
    place_macro -macro_name [$inst getName] -location [list $core_margin_x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
    if {$orientation eq "MX"} {
        set y [expr {$y + $sram_channel}]
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# The pins stand where the layout that the top was closed on placed them: ADC pins on the south
# edge near the south-east corner, where the capture logic sits, the rest on the north edge, and
# clk at a fixed point for the top's clock trunk. Held there, a change inside the partition leaves
# the top's view of its boundary alone.
source $flow_dir/roi_partition/pins.tcl

# Scan flops
swap_scan_flops $plain_flop $scan_flop scan_en

save_stage $level floorplan
