# roi_partition_lp: the respin's settings, read after the released partition's (FLOW_LEVEL)

set level roi_partition_lp
set netlist $build/$level/synth.v

# Timing as at sign-off: its cell views, cut resistances and corner extraction
set signoff_views 1

# Clock tree
# The builder already sizes the partition's leaves to their load (buf_2 and inverters of size 2 to 4
# on eight registers each), and sizing them after it doubled the spread of the registers' clock
# arrival to 0.70 ns, so the tree stays as built. Each clock gate drives one buffer. Timing repair
# would size the tree again for skew, so the tree stays as built through the later stages.
set clock_gate_buffer sg13g2_buf_4
set keep_clock_tree 1

# Timing repair
# Release 1.1 kept 0.39 ns of setup at sign-off, and the flow's setup slack on sign-off's views reads
# up to 0.08 ns under sign-off's (run 022), so the placed and globally routed block is repaired to
# 0.4 ns.
# Repair on the routed block only sizes cells: its buffer removal merged nets whose old wires then
# left 36 opens.
set setup_margin 0.4

# ECO on the routed block
# The first respin layout ended at 0.037 ns of hold at fast, on the filter's SRAM write data, after
# a round that saw 0.129 ns and so repaired no hold. Every round now repairs hold below 0.15 ns, in
# three rounds.
set eco_setup_margin 0.4
set eco_setup_options {-sequence size}
set eco_hold_floor 0.15
set eco_rounds 3
