# One plain timing session of a hand-off set, run by sta from scripts/handoff_timing.py

set set_dir $::env(HANDOFF_SET)
set level $::env(HANDOFF_LEVEL)
set module $::env(HANDOFF_MODULE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $::env(HANDOFF_CELL_DIR)
# The partition's set folder, empty for a partition
set partition $::env(HANDOFF_PARTITION)
set partition_instances {u_part0 u_part1 u_part2 u_part3}

if {[catch {

# Kit views
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cell_dir/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}

# Netlists
if {$partition eq ""} {
    read_verilog $set_dir/$level/$level.v
} elseif {$view eq "liberty"} {
    read_liberty $set_dir/$partition/${partition}_${mode}_$corner.lib
    read_verilog $set_dir/$level/$level.v
} else {
    read_verilog $set_dir/$partition/$partition.v
    read_verilog $set_dir/$level/$level.v
}
link_design $module

# Parasitics
read_spef $set_dir/$level/${level}_$corner.spef
if {$partition ne "" && $view eq "netlist"} {
    foreach instance $partition_instances {
        read_spef -path $instance $set_dir/$partition/${partition}_$corner.spef
    }
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# Drivers that reach nothing (spare SRAM read bits, unused APB write bits) have no wire and so no
# SPEF net. Only an unannotated driver with a load counts against the set.
set annotation [open $out/annotation.rpt]
set loaded [open $out/unannotated_loaded.rpt w]
foreach line [split [read $annotation] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        set net [$pin net]
        set own 1
        if {[$pin is_top_level_port]} {
            set term [$pin term]
            set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
            set own 0
        }
        if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > $own} {
            puts $loaded $name
        }
    }
}
close $annotation
close $loaded

# Constraints
read_sdc $set_dir/$level/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 6 $out/read.sdc

# Checks
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks > $out/check_setup.rpt

# Slack
report_worst_slack -max -digits 6 > $out/worst.rpt
report_worst_slack -min -digits 6 >> $out/worst.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/hold.rpt

} error]} {
    puts "Error: $error"
    exit 1
}
puts "handoff timing: session ended"
exit 0
