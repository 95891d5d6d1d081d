# Synthesis of one level at the slow corner, run by gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells
# Every register maps to sg13g2_dfrbpq_1, which the flow swaps for its scan twin sg13g2_sdfrbpq_1.
# Clock gates and clock muxes come only from the RTL's wrappers.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers as written, so that the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Sources
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach folder $::env(SYNTH_INCLUDE) {
    lappend options -include $folder
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# The flow swaps every flop for a scan flop after the floorplan. The 0.18 ns that this costs a path
# at the slow corner is added to the setup uncertainty here, so the netlist meets the clock with scan.
set_clock_uncertainty -setup [expr {$::env(SYNTH_UNCERTAINTY) + 0.18}] [get_clocks $::env(SYNTH_CLOCK)]

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
