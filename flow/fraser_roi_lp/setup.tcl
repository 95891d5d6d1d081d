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
# Timing repair would size the tree again for skew, so the tree stays as built through the later
# stages. The scan clock's way from its port to the mux was buffered as data, with a 1.1 ns slew at
# the mux in scan shift, so its chain is sized as a clock and kept from repair. The primitive output
# stage's skid gate drove the builder's buffer far away, with 0.46 ns of slew at slow at its input.
# A buffer of its own beside each such gate, added once the tree was balanced, put a stage into 142
# gated branches and took the flat clock skew to 0.733 ns (limit 0.7). So the builder's buffer is
# moved beside its gate where it lies further than 20 um (129 gates; the 13 that drive registers
# directly get a buffer), which shortens those branches instead. The builder had also put a buf_2 at
# the root of one tap's tree, with 0.45 ns of slew at slow at its loads: a buffer above the leaves
# keeps the builder's cell and steps up only where its slew is over the aim (3 of them). Flat, the
# skew is then 0.470 ns and the worst clock-network slew 0.352 ns, inside the partitions.
set cts_options {-no_inverters}
set clock_gate_buffer sg13g2_buf_4
set clock_gate_reach 20.0
set clock_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_sizing_leaves 1
set clock_slew_aim 0.16
set keep_clock_tree 1
set clock_port_chains {scan_clk}

# Timing repair
# Release 1.1 kept 0.53 ns of setup at sign-off, so the placed and globally routed block is repaired
# to 0.55 ns. Repair on the routed block only sizes cells: its buffer removal merged nets whose old
# wires then left opens.
set setup_margin 0.55

# Shift hold
# Flat, the partitions' capture registers took their ADC inputs 6 ps short of hold at fast in scan
# shift, with the top's repair at 0.15 ns on the partitions' views: those registers sit 0.27 ns
# behind the top's mean arrival. The top's shift paths are repaired to 0.3 ns.
set shift_hold_margin 0.3

# ECO on the routed block
set eco_setup_margin 0.55
set eco_setup_options {-sequence size}
set eco_rounds 3
