# Hand-off sessions of one level: its own settings, with the partition read from its hand-off set

set level $::env(HANDOFF_LEVEL)
# A release 2.0 level's settings come after its release's, in the order that HANDOFF_SETTINGS gives
set settings [list [file join [file dirname [info script]] .. $level setup.tcl]]
if {[info exists ::env(HANDOFF_SETTINGS)] && $::env(HANDOFF_SETTINGS) ne ""} {
    set settings $::env(HANDOFF_SETTINGS)
}
foreach file $settings {
    source $file
}
set level $::env(HANDOFF_LEVEL)
set handoff $build/handoff
# The constraints of the level's modes; the ECO top (release 1.1) keeps the released top's
set constraint_dir [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "constraints/$level"}]
set work $build/$level/handoff

# The partition's hand-off set, roi_partition_lp for release 2.0's top
set block_lefs {}
if {[info exists partition]} {
    set partition_set $partition
    if {[info exists ::env(HANDOFF_PARTITION)] && $::env(HANDOFF_PARTITION) ne ""} {
        set partition_set $::env(HANDOFF_PARTITION)
    }
    set block_lefs [list $handoff/$partition_set/$partition_set.lef]
}

# The partition's view of one mode and corner, which the top's sessions read
proc mode_block_libs {mode corner} {
    global handoff
    if {![info exists ::partition_set]} { return {} }
    list $handoff/$::partition_set/${::partition_set}_${mode}_$corner.lib
}

# Cell views
# Every timed session reads the cell Liberty that sign-off reads, the flow platform's (revision
# 0.1.3), and not the kit's 0.1.4 that read_kit gives the layout. With the newer cells the
# partition's set lost up to 0.19 ns of setup against sign-off. The make include names the folder,
# so that the manifest states the revision of the files read here.
set cell_liberty $::env(HANDOFF_CELL_LIBERTY)

proc read_views {corner block_libs} {
    global block_lefs cell_liberty kit sram_masters
    read_kit {} $block_lefs
    set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    read_liberty $cell_liberty/sg13g2_stdcell_$suffix.lib
    set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    foreach macro $sram_masters {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$suffix.lib
    }
    foreach view $block_libs {
        read_liberty $view
    }
}
