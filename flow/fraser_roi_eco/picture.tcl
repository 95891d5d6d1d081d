# Layout picture of the ECO top with the ECO's cells highlighted, drawn by OpenROAD's viewer

set build $::env(FLOW_BUILD)
set stage $::env(PICTURE_STAGE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef $build/roi_partition/roi_partition.lef
read_def $build/fraser_roi_eco/$stage.def

# Cells added by the ECO: those of the patch list and every repair cell made after it
set release {}
set in [open $build/fraser_roi/final.v]
foreach line [split [read $in] \n] {
    if {[regexp {^\s*sg13g2_\w+\s+(\S+)\s*\(} $line -> name]} { dict set release [string trimleft $name \\] 1 }
}
close $in
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name] || [dict exists $release [string map {\\ {}} $name]]} continue
    lappend added $inst
}
puts "picture: [llength $added] cells not in the release"
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Rows" visible false
gui::set_display_controls "Tracks/*" visible false
foreach inst $added {
    gui::highlight_inst [$inst getName] 0
}
# The top band above the partitions, where the top's logic lies
set die [$block getDieArea]
set top [expr {[$die yMax] / 1000.0}]
save_image -area [list 0 [expr {$top - 400}] [expr {[$die xMax] / 1000.0}] $top] -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
