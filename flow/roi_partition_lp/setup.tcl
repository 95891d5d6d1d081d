# roi_partition_lp: the respin's settings, read after the released partition's (FLOW_LEVEL)

set level roi_partition_lp
set netlist $build/$level/synth.v
