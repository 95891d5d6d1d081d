# roi_partition timing view of one corner, from the placed block, for the top
# Each corner's view is written in a session of its own, so that no other corner's delays mix in.

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)

# The view's constraints leave out the port drivers, which would otherwise be counted into every
# arc and hide part of the top's own path.
set view_sdc $build/$level/view_$corner.sdc
set in [open $sdc]
set out [open $view_sdc w]
foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" $line]} { puts $out $line }
}
close $in
close $out

open_stage $level place $view_sdc {} {} $corner
set_kit_wires
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/$level/${level}_$corner.lib
