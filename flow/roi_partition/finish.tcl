# roi_partition extraction, final timing and hand-off files

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stages/finish.tcl
