# roi_partition abstract for the top

source [file join [file dirname [info script]] setup.tcl]
read_kit slow
read_def $build/$level/$::env(VIEW_STAGE).def
write_abstract_lef -bloat_occupied_layers $build/$level/$level.lef
