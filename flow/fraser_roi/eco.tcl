# fraser_roi timing ECO on the routed block

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stages/eco.tcl
