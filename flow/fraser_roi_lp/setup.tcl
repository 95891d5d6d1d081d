# fraser_roi_lp: the respin's settings, read after the released top's (FLOW_LEVEL)

set level fraser_roi_lp
set netlist $build/$level/synth.v

# The respin's partition
set partition_view $build/roi_partition_lp/roi_partition_lp
set partition_lef $partition_view.lef
set partition_lib ${partition_view}_slow.lib
set partition_libs [dict create slow $partition_lib fast ${partition_view}_fast.lib]
set block_lefs [list $partition_lef]
set block_libs $partition_libs

# Timing as at sign-off: its cell views, cut resistances and corner extraction
set signoff_views 1

# Clock tree
# The builder drove 926 of the released top's leaves with its largest buffer, at a median slew of
# 36 ps at slow. Each clock gate drives one buffer, and every buffer below the trunk is then sized
# to its load, with the slow corner's slew held well under the 150 ps limit at typical. With
# sign-off's cell views the builder built the leaves from pairs of its largest inverters, so it
# builds with buffers alone. Timing repair would size the tree again for skew, so the tree stays as
# built. The scan clock's way from its port to the mux was buffered as data, with a 1.1 ns slew at
# the mux in scan shift, so it gets a tree too.
set cts_options {-no_inverters}
set clock_gate_buffer sg13g2_buf_4
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_aim 0.16
set keep_clock_tree 1
set tree_ports {clk_a clk_b scan_clk}

# Timing repair
# Sign-off's goal keeps 0.2 ns of setup, so the placed and globally routed block is repaired to
# 0.3 ns. Repair on the routed block only sizes cells: its buffer removal merged nets whose old
# wires then left 36 opens.
set setup_margin 0.3

# ECO on the routed block
set eco_setup_margin 0.25
set eco_setup_options {-sequence size}
