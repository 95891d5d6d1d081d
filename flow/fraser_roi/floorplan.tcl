# fraser_roi floorplan: die, partition row, rows of the top band and pins

source [file join [file dirname [info script]] setup.tcl]

read_kit slow [list $partition_lef] [list $partition_lib]
read_verilog $netlist
link_design $module
read_sdc $sdc

# Outline
set db [ord::get_db]
set block [ord::get_db_block]
set partition_master [$db findMaster $partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set row_width [expr {4 * $partition_width + 3 * $partition_channel + 2 * $edge_margin}]
if {$row_width > $die_width + 0.01} {
    error [format "the partition row needs %.2f um, the fixed die is %.2f um wide" $row_width $die_width]
}
set site_width 0.48
set core [list $site_width*8 $core_margin [expr {$die_width - 8 * $site_width}] [expr {$die_height - $core_margin}]]
set core [lmap value $core {expr $value}]
puts [format "outline: partition %.2f x %.2f um, die %.2f x %.2f um, top band %.2f um" \
    $partition_width $partition_height $die_width $die_height \
    [expr {$die_height - $south_strip - $partition_height}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core
make_kit_tracks

# Partitions, west to east in name order
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set x $edge_margin
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $x $south_strip] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $partition_width + $partition_channel}]
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Rows of the south strip
# cut_rows also takes the strip's rows below the partitions, which sent the ADC port buffers and
# their hold cells to the strip's ends, 200 um from their ports, with over 1 ns more on each ADC
# path. The strip's rows that stay clear of the halo are laid again below each partition.
set strip_top [dbu [expr {$south_strip - $partition_halo}]]
set row_count 0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] > $strip_top || [$bounds xMin] > [dbu $edge_margin]} continue
    set site [$row getSite]
    foreach inst $partitions {
        set partition_box [$inst getBBox]
        set x [expr {int(ceil(double([$partition_box xMin]) / [$site getWidth])) * [$site getWidth]}]
        set sites [expr {([$partition_box xMax] - $x) / [$site getWidth]}]
        odb::dbRow_create $block strip_row_$row_count $site $x [$bounds yMin] [$row getOrient] HORIZONTAL $sites [$site getWidth]
        incr row_count
    }
}
puts "south strip: $row_count rows below the partitions"

# Channels
# The channels between the partitions and the margins beside the row take no cells. A cell placed
# there (the merger's receivers were, at global route) has to reach the band through the few
# vertical tracks that the partitions' obstructions leave, and those overflowed.
set row_bottom [dbu $south_strip]
set row_top [dbu [expr {$south_strip + $partition_height}]]
set gap_west 0
foreach inst $partitions {
    set bounds [$inst getBBox]
    odb::dbBlockage_create $block $gap_west $row_bottom [$bounds xMin] $row_top
    set gap_west [$bounds xMax]
}
odb::dbBlockage_create $block $gap_west $row_bottom [dbu $die_width] $row_top

# Pins
# Each ADC group enters below its own partition, under that partition's ADC pins at its south-east
# corner. The streams leave at the middle of the north edge; APB, clocks and test pins stay on the
# west edge within the height of the top band.
set band_bottom [expr {$south_strip + $partition_height}]
set index 0
foreach inst $partitions {
    set east [expr {$edge_margin + ($index + 1) * $partition_width + $index * $partition_channel}]
    set ports {}
    foreach port [get_ports [list adc${index}_*]] { lappend ports [get_name $port] }
    set_io_pin_constraint -pin_names $ports -region bottom:[expr {$east - $adc_span}]-[expr {$east - 10}]
    incr index
}
set ports {}
foreach port [get_ports $north_pins] { lappend ports [get_name $port] }
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $ports -region top:[expr {$middle - $stream_span / 2}]-[expr {$middle + $stream_span / 2}]
set ports {}
foreach port [get_ports $west_pins] { lappend ports [get_name $port] }
set_io_pin_constraint -pin_names $ports -region left:[expr {$band_bottom + 10}]-[expr {$die_height - 10}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# Scan flops
# The mux control flops run on the raw pad clocks and stay out of scan.
swap_scan_flops $plain_flop $scan_flop scan_en {clk_a clk_b}

save_stage $level floorplan
