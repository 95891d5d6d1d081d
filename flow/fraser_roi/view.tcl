# fraser_roi timing view of one corner, for the chip that instantiates it
# Each corner's view is written in a session of its own, with the partitions' view of the same
# corner, so that no other corner's delays mix in.

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)

# The view's constraints leave out the port drivers, which would otherwise be counted into every arc.
set view_sdc [layout_sdc $level $sdc view_$corner {"set_driving_cell *"}]
set ::clock_tree_built 1
open_stage $level finish $view_sdc [list $partition_lef] [list ${partition_view}_$corner.lib] $corner

set_kit_wires
set_kit_extraction
extract_parasitics -for_timing
write_timing_model -library_name ${level}_$corner $build/$level/${level}_$corner.lib
