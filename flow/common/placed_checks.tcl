# Placed-layout checks of one level: constraints of every mode, macro placement and supply pins

set level $::env(CHECK_LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]
set_thread_count 4
set placed [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/$level/place.def"}]
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints/$level"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/$level/checks"}]
file mkdir $out

set faults {}
proc fault {check text} {
    lappend ::faults $check
    puts "FAIL $check: $text"
}

# Views and layout
# The top reads the partition as a block, by its abstract and slow view.
if {[info exists partition_lef]} {
    read_kit slow [list $partition_lef] [list $partition_lib]
} else {
    read_kit slow
}
read_def $placed
set block [ord::get_db_block]

# Constraints, one mode a file
# Every SDC is read in its own mode and scene. A pattern that matches nothing is only a warning of
# the timer, so the warnings are caught and counted as faults here.
set libraries [lmap library [get_libs *] { get_name $library }]
set modes {}
foreach file [lsort [glob -nocomplain $constraints/*.sdc]] {
    set mode [file rootname [file tail $file]]
    lappend modes $mode
    sta::with_output_to_variable text {
        set failed [catch {read_sdc -mode $mode $file} message]
    }
    puts -nonewline $text
    if {$failed} {
        fault sdc "$file stopped: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\].*not found} $line]} {
            fault sdc "$file: $line"
        }
    }
    define_scene $mode -mode $mode -liberty $libraries
}
if {![llength $modes]} {
    fault sdc "no SDC in $constraints"
}

# Unconstrained endpoints, mode by mode
# Inputs without a delay are listed but pass: they start paths and end none. Where such a path
# matters, its endpoint shows up here as unconstrained.
foreach mode $modes {
    set_mode $mode
    sta::with_output_to_variable text { check_setup -verbose -no_input_delay }
    puts -nonewline $text
    sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock }
    if {[regexp {Warning: There} $text]} {
        fault timing "mode $mode\n$text"
    } else {
        puts -nonewline $text
        puts "mode $mode: every endpoint constrained"
    }
}

# Placement
set status [catch {check_placement -report_file_name $out/placement.rpt} message]
if {$status} {
    fault placement $message
}

# Macros
# Macros sit on the manufacturing grid, wholly inside the core, and clear of each other.
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fault macro "$name is not placed"
        continue
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$edge % $grid} {
            fault macro "$name edge at [microns $edge] um is off the [microns $grid] um grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macro "$name reaches outside the core"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            fault macro "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "macros: [llength $macros] checked"

# Supply pins
# Each power pin must sit on a power net and each ground pin on a ground net.
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 20} {
                fault supply "[$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 20} {
    fault supply "$unconnected supply pins in all are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    if {[catch {check_power_grid -net $name -error_file $out/grid_$name.rpt} message]} {
        fault grid "$name: $message"
    }
}

# Verdict
if {[llength $faults]} {
    puts "placed checks of $level: [llength $faults] faults ([join [lsort -unique $faults] {, }])"
    exit 1
}
puts "placed checks of $level: passed"
