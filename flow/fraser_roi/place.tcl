# fraser_roi global placement, timed at the slow corner in func_a

source [file join [file dirname [info script]] setup.tcl]
open_stage $level pdn $sdc [list $partition_lef] [list $partition_lib]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_wires

# Clock control at the band's centre
set block [ord::get_db_block]
set die [$block getDieArea]
set partition_height [microns [[[ord::get_db] findMaster $partition] getHeight]]
set band_bottom [expr {$south_strip + $partition_height}]
set row_height 3.78
set centre_x [expr {round([microns [$die xMax]] / 2 / 0.48) * 0.48}]
set centre_y [expr {$core_margin + round(([microns [$die yMax]] + $band_bottom) / 2 / $row_height - $core_margin / $row_height) * $row_height}]
set orientation [expr {round(($centre_y - $core_margin) / $row_height) % 2 ? "MX" : "R0"}]
set x $centre_x
foreach name $clock_cells {
    set inst [$block findInst $name]
    set x [expr {$x - [microns [[$inst getMaster] getWidth]] - 0.96}]
    place_inst -name $name -location [list $x $centre_y] -orientation $orientation -status FIRM
}

# Placement
# A level that sets strip_logic 0 keeps global placement out of the south strip, which is meant
# for the ADC port buffers and their hold cells, inserted later. The blockage goes once the cells
# are legal.
set strip_blockages {}
if {!$strip_logic} {
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] > [dbu $south_strip]} continue
        set blockage [odb::dbBlockage_create $block [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        $blockage setSoft
        lappend strip_blockages $blockage
    }
    puts "south strip: [llength $strip_blockages] rows blocked at global placement"
}
global_placement -timing_driven -density $place_density
detailed_placement
foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_stage $level place
save_stage $level place
