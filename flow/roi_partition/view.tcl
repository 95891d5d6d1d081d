# roi_partition timing view of one corner, for the top
# Each corner's view is written in a session of its own, so that no other corner's delays mix in.
# The view comes from the routed block, or from an earlier stage for a first look at the top.

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)

# The view's constraints leave out the port drivers, which would otherwise be counted into every
# arc and hide part of the top's own path.
# scan_en stays free, so that the view holds the checks of the scan inputs for the shift mode.
set view_sdc [layout_sdc $level $sdc view_$corner {"set_driving_cell *"}]
set source $::env(VIEW_STAGE)
set ::clock_tree_built [expr {$source ni {place scan}}]
open_stage $level $source $view_sdc {} {} $corner

set_kit_wires
set_kit_extraction
if {$source in {route finish}} {
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $build/$level/${level}_$corner.lib
