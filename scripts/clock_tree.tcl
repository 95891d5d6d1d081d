# Core clock insertion delay, skew and clock-network slew of fraser_roi with its partitions, or of
# a partition alone, run by sta from the repository root

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$flat_build/clock_tree"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 5.1}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.7}]

# Without CLOCK_SLEW_LIMIT the worst slew is reported but not judged, as for releases 1.0 and 1.1
set slew_limit none
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
    set slew_limit $::env(CLOCK_SLEW_LIMIT)
    if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
        puts "clock tree: FAIL, CLOCK_SLEW_LIMIT is $slew_limit, not a time in ns"
        exit 1
    }
}

# The top's core tree starts at the glitch-free mux, the partition's at its clk port
if {$flat_level eq "top"} {
    set core_root u_clk_ctrl.u_core_mux.u_cell/X
    set clock_ports {clk_a clk_b pclk scan_clk}
    set mode_clocks {func_a clk_a func_b clk_b scan_shift scan_clk}
    set group_count 5
} else {
    set core_root clk
    set clock_ports {clk}
    set mode_clocks {func_a clk func_b clk scan_shift clk}
    set group_count 1
}
set slew_listed 20

# Clock pins reached from the given pins through wires and combinational arcs. Returns
# {tree pins} {register clock pins} {macro clock pins}; the walk stops at every register.
proc clock_cone {starts} {
    set tree {}
    set registers {}
    set macros {}
    set seen [dict create]
    set queue $starts
    while {[llength $queue]} {
        set next {}
        foreach pin $queue {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend tree $pin
            set follow {}
            set clocked 0
            foreach vertex [$pin vertices] {
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    set role [$edge role]
                    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                        set clocked 1
                    } elseif {$role in {wire combinational}} {
                        lappend follow [$edge to_pin]
                    }
                }
                $edges finish
            }
            if {$clocked} {
                # The SRAMs have clock-to-output arcs like a register, but they are no sinks of the tree
                if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} {
                    lappend macros $pin
                } else {
                    lappend registers $pin
                }
            } else {
                lappend next {*}$follow
            }
        }
        set queue $next
    }
    return [list $tree $registers $macros]
}

# Clock-path slew limit of the mode's SDC, empty where it sets none
proc clock_slew_limit {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set limit ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_max_transition\s+([0-9.eE+-]+)\s.*-clock_path} $line -> value]} {
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    return $limit
}

# One mode at one corner
if {[info exists ::env(FLAT_MODE)]} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    set clock [dict get $mode_clocks $mode]
    flat_read $corner $mode

    if {$flat_level eq "top"} {
        set core_starts [get_pins $core_root]
    } else {
        set core_starts [get_pins -of_objects [get_nets $core_root]]
    }
    lassign [clock_cone $core_starts] core_tree registers macros

    # Late arrival of the rising edge at each register
    set groups [dict create]
    foreach pin $registers {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late]} {
            puts "no arrival at [get_full_name $pin]"
            exit 1
        }
        set name [get_full_name $pin]
        set group [expr {[regexp {^(u_part\d)/} $name -> instance] ? $instance : $flat_level}]
        dict lappend groups $group $late
    }
    if {![dict size $groups]} {
        puts "no register below $core_root"
        exit 1
    }
    set all [concat {*}[dict values $groups]]
    set longest [tcl::mathfunc::max {*}$all]
    set shortest [tcl::mathfunc::min {*}$all]
    set spans {}
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        lappend spans [format "%s %d %.3f %.3f" $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts "macro clock pins on the core tree: [llength $macros]"

    # Slew at every pin from the clock ports on: buffers, gates, muxes and the clock pins of the
    # registers and SRAMs. Over the SDC's clock-path transition, where it sets one, is counted.
    set limit [clock_slew_limit $flat_constraints/$mode.sdc]
    set starts {}
    foreach port $clock_ports {
        if {[llength [get_clocks -quiet $port]]} {
            lappend starts {*}[get_pins -of_objects [get_nets $port]]
        }
    }
    lassign [clock_cone $starts] tree
    if {![llength $tree]} {
        puts "no pin on the clock ports' nets"
        exit 1
    }
    set slews {}
    set over 0
    foreach pin $tree {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            puts "no slew at [get_full_name $pin]: $slew"
            exit 1
        }
        lappend slews [list $slew [get_full_name $pin]]
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 10} { puts [format "slew %.3f ns over %.3f at %s" $slew $limit [get_full_name $pin]] }
        }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set worst_slew [lindex $slews 0 0]
    puts "clock tree pins from the clock ports: [llength $tree], $over over the slew limit, worst [lindex $slews 0 1]"
    if {$limit eq ""} {
        set limit none
    }

    set file [open $out/${mode}_$corner.txt w]
    puts $file [format "%s %s %s %d %.3f %.3f %.3f %s %.3f %d %d" $mode $corner $clock [llength $all] $longest $shortest \
        [expr {$longest - $shortest}] $limit $worst_slew $over [llength $tree]]
    foreach span $spans {
        puts $file "group $span"
    }
    foreach entry [lrange $slews 0 [expr {$slew_listed - 1}]] {
        puts $file [format "slew %.3f %s" {*}$entry]
    }
    close $file
    exit 0
}

# Every mode at every corner, since the ADC bank is balanced to the insertion at each. Insertion and
# skew are judged in the functional modes, slew in all.
set corners {slow typ fast}
foreach path [flat_inputs $corners] {
    if {![file exists $path]} {
        puts "clock tree: FAIL, $path is missing"
        exit 1
    }
}
set results [flat_sessions [file normalize [info script]] {func_a func_b scan_shift} $corners $out]

# The table goes to the log and to the report
set report [open $out/report.txt w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "clock tree of [expr {$flat_level eq "top" ? "$flat_top with four $flat_partition" : "$flat_partition alone"}], $flat_build"

# Insertion is the latest arrival at a register and skew the spread of the late arrivals. The
# partition alone has no pad, so its insertion counts from its clk port and is reported only.
set failures {}
set worst_pins {}
say [format "%-10s %-6s %-8s %10s %14s %14s %9s %10s %10s %10s" mode corner clock registers "insertion max" "insertion min" skew "clock pins" "worst slew" "SDC limit"]
dict for {job path} $results {
    lassign $job mode corner
    if {![file exists $path]} {
        say [format "%-10s %-6s %s" $mode $corner "no result, see $out/${mode}_$corner.log"]
        lappend failures "$mode/$corner did not run"
        continue
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set line [lindex $lines 0]
    if {[scan $line "%s %s %s %d %f %f %f %s %f %d %d%s" read_mode read_corner clock registers longest shortest skew sdc_limit worst_slew over pins rest] != 11
        || $read_mode ne $mode || $read_corner ne $corner} {
        say [format "%-10s %-6s %s" $mode $corner "unparsed: $line"]
        lappend failures "$mode/$corner unparsed"
        continue
    }
    say [format "%-10s %-6s %-8s %10d %14.3f %14.3f %9.3f %10d %10.3f %10s" $mode $corner $clock $registers $longest $shortest $skew $pins $worst_slew $sdc_limit]
    set groups 0
    set listed {}
    foreach entry [lrange $lines 1 end] {
        if {[scan $entry "group %s %d %f %f%s" group count low high rest] == 4} {
            say [format "           %-8s %9d registers, %.3f to %.3f ns" $group $count $low $high]
            incr groups
        } elseif {[regexp {^slew (\S+) (\S+)$} $entry -> slew pin] && [string is double -strict $slew]} {
            lappend listed [list $slew $pin]
        } else {
            say "           unparsed: $entry"
            lappend failures "$mode/$corner unparsed"
        }
    }
    if {![llength $listed] || abs([lindex $listed 0 0] - $worst_slew) > 0.0005} {
        lappend failures "$mode/$corner names no pin of its worst slew"
    } else {
        say [format "           worst slew %.3f ns at %s" {*}[lindex $listed 0]]
        dict set worst_pins $mode/$corner $listed
    }
    if {$groups != $group_count} { lappend failures "$mode/$corner has $groups register groups, not $group_count" }
    if {$flat_level eq "top" && $mode ne "scan_shift" && $longest > $insertion_limit} { lappend failures "$mode/$corner insertion [format %.3f $longest] ns" }
    if {$mode ne "scan_shift" && $skew > $skew_limit} { lappend failures "$mode/$corner skew [format %.3f $skew] ns" }
    if {$over > 0} { lappend failures "$mode/$corner $over clock pins over the SDC's slew limit" }
    if {$slew_limit ne "none"} {
        if {$worst_slew > $slew_limit} {
            lappend failures [format "%s/%s slew %.3f ns at %s" $mode $corner $worst_slew [lindex $listed 0 1]]
        }
    }
}

# The pins of the worst slews at the slow corner, where the tree is slowest
foreach mode {func_a func_b scan_shift} {
    if {![dict exists $worst_pins $mode/slow]} continue
    say "worst clock-network slews, $mode slow (ns):"
    foreach entry [lrange [dict get $worst_pins $mode/slow] 0 9] {
        set mark [expr {$slew_limit ne "none" && [lindex $entry 0] > $slew_limit ? " over $slew_limit" : ""}]
        say [format "  %.3f %s%s" {*}$entry $mark]
    }
}

set limits [expr {$flat_level eq "top" ? "$insertion_limit ns insertion, " : ""}]
append limits "$skew_limit ns skew, [expr {$slew_limit eq "none" ? "slew reported only" : "$slew_limit ns slew"}]"
if {[llength $failures]} {
    say "clock tree: FAIL, [join $failures {, }] (limits $limits)"
    close $report
    exit 1
}
if {$flat_level eq "top"} {
    set verdict "insertion within $insertion_limit ns and skew within $skew_limit ns in func_a and func_b at every corner"
} else {
    set verdict "skew within $skew_limit ns in func_a and func_b at every corner, insertion from clk reported only"
}
if {$slew_limit ne "none"} {
    append verdict ", clock-network slew within $slew_limit ns in every mode and corner"
}
say "clock tree: PASS, $verdict"
close $report
exit 0
