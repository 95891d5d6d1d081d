# roi_partition_lp: the respin's settings, read after the released partition's (FLOW_LEVEL)

set level roi_partition_lp
set netlist $build/$level/synth.v

# Timing as at sign-off: its cell views, cut resistances and corner extraction
set signoff_views 1

# Clock tree
# Each clock gate drives one buffer, and every buffer of the tree is then sized to its load, with
# the slow corner's slew held well under the 150 ps limit at typical. With sign-off's cell views
# the builder drove the top's leaves with pairs of its largest inverters, so it builds with buffers
# alone. Timing repair would size the tree again for skew, so the tree stays as built.
set cts_options {-no_inverters}
set clock_gate_buffer sg13g2_buf_4
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_aim 0.16
set keep_clock_tree 1

# Timing repair
# Sign-off's goal keeps 0.2 ns of setup, so the placed and globally routed block is repaired to
# 0.3 ns. Repair on the routed block only sizes cells: its buffer removal merged nets whose old
# wires then left 36 opens.
set setup_margin 0.3

# ECO on the routed block
set eco_setup_margin 0.25
set eco_setup_options {-sequence size}
