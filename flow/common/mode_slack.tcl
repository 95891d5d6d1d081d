# Worst setup and hold slack of one mode and corner of a final layout, as the flow times it: the
# level's settings, cell views and extraction, with the mode's sign-off constraints

source flow/$::env(SLACK_FLOW)/setup.tcl
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)

set libs {}
if {[info exists partition_view]} {
    set libs [list ${partition_view}_$corner.lib]
}
read_kit $corner $block_lefs $libs
read_def $build/$level/final.def
set ::clock_tree_built 1
read_sdc $constraints_folder/$mode.sdc
set_propagated_clock [all_clocks]

# The finish stage's nominal extraction, scaled as sign-off scales it
set spef $build/$level/slack_$corner.spef
exec python3 scripts/spef_corner.py $build/$level/final.spef $spef --corner $corner \
    --scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
read_spef $spef

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $build/$level/slack_${mode}_$corner.tsv w]
puts $out [join [list $level $mode $corner [format %.3f $setup] [format %.3f $hold]] \t]
close $out
puts [format "%s %s %s: setup %.3f ns, hold %.3f ns" $level $mode $corner $setup $hold]
