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
# 36 ps at slow, and drove them so with sign-off's cell views too, or with pairs of its largest
# inverters unless told to use buffers alone. Each clock gate drives one buffer, and each leaf buffer
# is then sized to its load, from buf_4 up, with the slow corner's slew under 0.16 ns, well under the
# 150 ps limit at typical. Sizing the leaves from buf_1 spread the registers' clock arrival to
# 0.48 ns and sizing every level to 0.69 ns, against 0.34 ns as built and 0.40 ns from buf_4 up.
# Timing repair
# Release 1.1 kept 0.53 ns of setup at sign-off, so the placed and globally routed block is repaired
# to 0.55 ns. Repair on the routed block only sizes cells: its buffer removal merged nets whose old
# wires then left opens.
set setup_margin 0.55

# ECO on the routed block
set eco_setup_margin 0.55
set eco_setup_options {-sequence size}
set eco_rounds 3
