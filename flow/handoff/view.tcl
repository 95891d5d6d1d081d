# Liberty view of one level for one mode and corner, for the chip that instantiates it

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# The view's constraints leave out the port drivers, which would otherwise be counted into every
# arc. scan_en stays free in every mode, as in the layout's own views, so that the scan inputs
# keep their checks.
set view_sdc [layout_sdc $level $constraint_dir/$mode.sdc handoff/view_${mode}_$corner {"set_driving_cell *"}]
read_views $corner [mode_block_libs $mode $corner]
read_def $build/$level/final.def
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $handoff/$level/${level}_$corner.spef

write_timing_model -library_name ${level}_${mode}_$corner $handoff/$level/${level}_${mode}_$corner.lib
