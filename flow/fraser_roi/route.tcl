# fraser_roi fill and detailed route

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stages/route.tcl
