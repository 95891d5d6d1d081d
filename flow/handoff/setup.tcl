# Hand-off sessions of one level: its own settings, with the partition read from its hand-off set

set level $::env(HANDOFF_LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]
set handoff $build/handoff
set work $build/$level/handoff

set block_lefs {}
if {[info exists partition]} {
    set block_lefs [list $handoff/$partition/$partition.lef]
}

# The partition's view of one mode and corner, which the top's sessions read
proc mode_block_libs {mode corner} {
    global handoff
    if {![info exists ::partition]} { return {} }
    list $handoff/$::partition/${::partition}_${mode}_$corner.lib
}
