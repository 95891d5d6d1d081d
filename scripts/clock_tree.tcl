# Core clock insertion delay and skew of fraser_roi with its partitions, run by sta from the repository root

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$flat_build/clock_tree"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 5.1}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.7}]
set core_root u_clk_ctrl.u_core_mux.u_cell/X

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
    set clock [dict get {func_a clk_a func_b clk_b scan_shift scan_clk} $mode]
    flat_read $corner $mode

    lassign [clock_cone [get_pins $core_root]] core_tree registers macros

    # Late arrival of the rising edge at each register
    set groups [dict create]
    foreach pin $registers {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late]} {
            puts "no arrival at [get_full_name $pin]"
            exit 1
        }
        set name [get_full_name $pin]
        set group [expr {[regexp {^(u_part\d)/} $name -> instance] ? $instance : "top"}]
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

    # Slew at every pin from the clock port on, judged where the SDC bounds it
    set limit [clock_slew_limit $flat_constraints/$mode.sdc]
    set starts {}
    foreach port {clk_a clk_b pclk scan_clk} {
        if {[llength [get_clocks -quiet $port]]} {
            lappend starts {*}[get_pins -of_objects [get_nets $port]]
        }
    }
    lassign [clock_cone $starts] tree
    set worst_slew 0.0
    set over 0
    foreach pin $tree {
        set slew [get_property $pin slew_max]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 10} { puts [format "slew %.3f ns over %.3f at %s" $slew $limit [get_full_name $pin]] }
        }
    }
    puts "clock tree pins from the clock ports: [llength $tree], $over over the slew limit"
    if {$limit eq ""} {
        set limit none
    }

    set file [open $out/${mode}_$corner.txt w]
    puts $file [format "%s %s %s %d %.3f %.3f %.3f %s %.3f %d" $mode $corner $clock [llength $all] $longest $shortest \
        [expr {$longest - $shortest}] $limit $worst_slew $over]
    foreach span $spans {
        puts $file "group $span"
    }
    close $file
    exit 0
}

# Every mode at every corner, since the ADC bank is balanced to the insertion at each. Insertion and
# skew are judged in the functional modes, slew in all.
foreach path [flat_inputs] {
    if {![file exists $path]} {
        puts "clock tree: FAIL, $path is missing"
        exit 1
    }
}
set results [flat_sessions [file normalize [info script]] {func_a func_b scan_shift} {slow typ fast} $out]

# Insertion is the latest arrival at a register and skew the spread of the late arrivals
set failures {}
puts [format "%-7s %-6s %-6s %10s %14s %14s %9s %12s %12s" mode corner clock registers "insertion max" "insertion min" skew "slew limit" "worst slew"]
dict for {job path} $results {
    lassign $job mode corner
    if {![file exists $path]} {
        puts [format "%-7s %-6s %s" $mode $corner "no result, see $out/${mode}_$corner.log"]
        lappend failures "$mode/$corner did not run"
        continue
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set line [lindex $lines 0]
    if {[scan $line "%s %s %s %d %f %f %f %s %f %d%s" read_mode read_corner clock registers longest shortest skew slew_limit worst_slew over rest] != 10
        || $read_mode ne $mode || $read_corner ne $corner} {
        puts [format "%-7s %-6s %s" $mode $corner "unparsed: $line"]
        lappend failures "$mode/$corner unparsed"
        continue
    }
    puts [format "%-7s %-6s %-6s %10d %14.3f %14.3f %9.3f %12s %12s" $mode $corner $clock $registers $longest $shortest $skew $slew_limit [format %.3f $worst_slew]]
    foreach span [lrange $lines 1 end] {
        if {[scan $span "group %s %d %f %f%s" group count low high rest] != 4} {
            puts "        unparsed: $span"
            lappend failures "$mode/$corner unparsed"
            continue
        }
        puts [format "        %-7s %9d registers, %.3f to %.3f ns" $group $count $low $high]
    }
    if {[llength $lines] < 6} { lappend failures "$mode/$corner has [expr {[llength $lines] - 1}] register groups, not the top and four partitions" }
    if {$mode ne "scan_shift" && $longest > $insertion_limit} { lappend failures "$mode/$corner insertion [format %.3f $longest] ns" }
    if {$mode ne "scan_shift" && $skew > $skew_limit} { lappend failures "$mode/$corner skew [format %.3f $skew] ns" }
    if {$over > 0} { lappend failures "$mode/$corner $over clock pins over the slew limit" }
}

if {[llength $failures]} {
    puts "clock tree: FAIL, [join $failures {, }] (limits $insertion_limit ns insertion, $skew_limit ns skew)"
    exit 1
}
puts "clock tree: PASS, insertion within $insertion_limit ns and skew within $skew_limit ns in func_a and func_b at every corner"
exit 0
