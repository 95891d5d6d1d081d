# fraser_roi_eco: fill, final layout and netlist, and the flow's own final timing

source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [layout_sdc $level $sdc flow]
set ::clock_tree_built 1
open_stage $level shift $flow_sdc $block_lefs $block_libs {slow fast}

# Fill
filler_placement $fill_cells
connect_supplies

set_kit_wires
set_kit_extraction
save_stage $level finish
save_stage $level final
write_verilog $build/$level/final.v

extract_parasitics
write_spef $build/$level/final.spef
read_spef $build/$level/final.spef
report_stage $level final
report_corners $build/$level/final.timing.rpt
report_clock_skew >> $build/$level/final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/$level/final.timing.rpt
drt::check_drc -output_file $build/$level/final.drc.rpt
