# Flat setup and hold of fraser_roi through its partitions, run by sta from the repository root

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$flat_build/flat_timing"}]

# One mode at one corner
if {[info exists ::env(FLAT_MODE)]} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    flat_read $corner $mode

    set figures {}
    foreach side {max min} {
        set worst [sta::worst_slack_cmd $side]
        set total [sta::total_negative_slack_cmd $side]
        # No path at all gives a huge worst slack; keep it so the table shows it
        lappend figures [format %.3f [expr {$worst * 1e9}]] [format %.3f [expr {$total * 1e9}]]
    }
    report_checks -path_delay max -group_path_count 5 -digits 3
    report_checks -path_delay min -group_path_count 5 -digits 3
    set file [open $out/${mode}_$corner.txt w]
    puts $file "$mode $corner $figures"
    close $file
    exit 0
}

# Every mode and corner
set corners {slow fast}
foreach path [flat_inputs $corners] {
    if {![file exists $path]} {
        puts "flat timing: FAIL, $path is missing"
        exit 1
    }
}
set results [flat_sessions [file normalize [info script]] {func_a func_b scan_shift} $corners $out]

set failures {}
puts [format "%-11s %-6s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
dict for {job path} $results {
    lassign $job mode corner
    if {![file exists $path]} {
        puts [format "%-11s %-6s %s" $mode $corner "no result, see $out/${mode}_$corner.log"]
        lappend failures "$mode/$corner did not run"
        continue
    }
    set channel [open $path]
    set line [string trim [read $channel]]
    close $channel
    if {[scan $line "%s %s %f %f %f %f%s" read_mode read_corner setup_worst setup_total hold_worst hold_total rest] != 6
        || $read_mode ne $mode || $read_corner ne $corner} {
        puts [format "%-11s %-6s %s" $mode $corner "unparsed: $line"]
        lappend failures "$mode/$corner unparsed"
        continue
    }
    puts [format "%-11s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner $setup_worst $setup_total $hold_worst $hold_total]
    if {$setup_worst < 0} { lappend failures "$mode/$corner setup" }
    if {$hold_worst < 0} { lappend failures "$mode/$corner hold" }
}

if {[llength $failures]} {
    puts "flat timing: FAIL, [join $failures {, }]"
    exit 1
}
puts "flat timing: PASS, no negative setup or hold slack in [dict size $results] mode and corner sessions (ns)"
exit 0
