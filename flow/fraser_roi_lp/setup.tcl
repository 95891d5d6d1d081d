# fraser_roi_lp: the respin's settings, read after the released top's (FLOW_LEVEL)

set level fraser_roi_lp
set netlist $build/$level/synth.v
