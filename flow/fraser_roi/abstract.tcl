# fraser_roi abstract for the chip that instantiates it

source [file join [file dirname [info script]] setup.tcl]
read_kit slow [list $partition_lef]
read_def $build/$level/finish.def
write_abstract_lef -bloat_occupied_layers $build/$level/$level.lef
