# Clock arrival at the registers of each clock, for the hand-off SDC of one mode and corner

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Sign-off's cell views, since sign-off picks its reference register by the arrivals they give
read_views $corner [mode_block_libs $mode $corner]
read_def $build/$level/final.def

# The mode's own constraints, drivers and derates included, since they move the clock arrival.
# The SPEF is read after them, because a load set later is timed wrongly until the SPEF is read
# again.
set ::clock_tree_built 0
read_sdc $constraint_dir/$mode.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $handoff/$level/${level}_$corner.spef

# Sign-off times each budget from the register nearest the mean, at its late arrival for -max and
# its early arrival for -min. Both are written out with the mean and that register's clock pin.
set arrival $work/arrival_${mode}_$corner.tsv
set out [open $arrival.partial w]
puts $out "# written by flow/handoff/arrival.tcl for $level, $mode, $corner"
puts $out "# clock, mean arrival at the registers, early and late arrival at the register nearest the mean (ns), its clock pin"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    set words [at_mean_arrival $name]
    if {[llength $words] < 4} {
        puts $out [join [list $name 0 0 0 -] \t]
        continue
    }
    set pin [lindex $words 3]
    set edge [lindex [$clock waveform] 0]
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising arrival of $name at [get_full_name $pin]: $text"
    }
    puts $out [join [list $name [format %.6f $mean] [format %.6f [expr {$early - $edge}]] \
        [format %.6f [expr {$late - $edge}]] [get_full_name $pin]] \t]
}
close $out
file rename -force $arrival.partial $arrival
