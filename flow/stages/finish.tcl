# Extraction, final timing and hand-off files

set flow_sdc [layout_sdc $level $sdc flow]
set ::clock_tree_built 1
open_stage $level eco $flow_sdc $block_lefs $block_libs {slow fast}

set_kit_wires
set_kit_extraction
save_stage $level finish
save_stage $level final
write_verilog $build/$level/final.v

read_extraction final
report_stage $level final
report_corners $build/$level/final.timing.rpt
report_clock_skew >> $build/$level/final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/$level/final.timing.rpt
drt::check_drc -output_file $build/$level/final.drc.rpt
