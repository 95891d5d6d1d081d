008 Top clock skew behind the clock gates
=========================================

The core clock reaches the top's registers and the four partitions over the H trunk, and the tree
builder grows a leaf tree below each tap and behind each of the top's clock gates. Before this
run our flat check of the final layouts read 1.385 ns of skew at the slow corner, against a limit
of 0.7 ns::

    func_a  slow   clk_a       23981          4.624          3.239     1.385         none        0.434
            top          7429 registers, 3.504 to 4.624 ns
            u_part0      4138 registers, 3.239 to 3.477 ns

The late registers were the 4,614 behind the top's clock gates (the map's row and ring groups, the
queue entries, the merger and the APB shadows). The builder was given the tap nets and the gated
nets in one call and built the taps' trees first. It counts the latency behind a gate only where
the gate's own tree already stands, so it balanced each gate's clock pin as if it were a register.
The gate and its tree then came on top, about 0.9 ns at the slow corner::

    gate u_map.group\[1\].u_map_gate.u_cell 176 regs 4.594-4.617, CLK at 3.704

The clock tree stage now builds the trees behind the gates in a first call and the trees below
the taps, the APB tree and the pad clocks in a second. The taps' trees then hang the gates about
0.9 ns nearer the tap, and the gated registers arrive with the rest::

    gate u_map.group\[1\].u_map_gate.u_cell 176 regs 3.600-3.640, CLK at 2.786
    ports: mean latency 3.340 ns, 0 leaf nets delayed

At the clock tree stage, by our own estimate at the slow corner, the ungated registers span 3.58
to 3.68 ns and the gated ones 3.52 to 3.71 ns, where they spanned 3.53 to 3.96 and 3.88 to 4.62
ns before. The port registers no longer lead the mean, so the step that delays their leaf nets
adds no cell. It stays in the flow as a guard.

The flat check also read a shift hold miss of 0.020 ns at the fast corner, from ``pwdata[13]`` to
``u_apb.transfer[46]``. Shift hold is repaired once, before routing, and the input ports' budgets
in that stage are referred to the mean of the top's registers alone. Sign-off's mean takes in the
partitions' registers too, which most likely cost the path the 0.15 ns that it had been given.
Every end that shift hold repair takes on is now padded 0.05 ns past the 0.15 ns margin. We tried
a margin of 0.2 ns on all ends first. It took 6,698 hold cells against 1,873 and raised the flat
shift hold at the fast corner only from +0.077 to +0.096 ns, so it was dropped.

Both checks were run on the final layouts of ``make gds views``. The partition was not changed.

=======================================  ============  ============
Figure (flat, our own extraction)        Before        After
=======================================  ============  ============
Core clock skew, slow (ns)               1.385         0.485
Core clock skew, fast (ns)               0.576         0.209
Insertion, slow (ns)                     4.624         3.709
Top's registers, slow (ns)               3.504-4.624   3.500-3.709
Partitions' registers, slow (ns)         3.239-3.490   3.225-3.565
func_a setup, slow (ns)                  +0.638        +0.691
func_b setup, slow (ns)                  +1.658        +1.771
Func hold, fast (ns)                     +0.052        +0.096
scan_shift hold, slow (ns)               +0.063        +0.197
scan_shift hold, fast (ns)               -0.020        +0.096
Hold cells, clock tree stage             938           401
Hold cells, shift balance                1,225         1,545
Clock tree wire (mm)                     178           289
Standard-cell area (um²)                 749,788       771,305
=======================================  ============  ============

The worst hold in shift at the fast corner is now inside the partitions, at +0.096 ns, as in
func_a. The longer clock wire comes from the gates' clock pins, which are now driven from higher
up the taps' trees. Insertion in func_b is 3.764 ns at the slow corner.

Sign-off's clocks and slack groups passed on the rebuilt top, with setup at +0.577 ns and hold at
+0.130 ns. The port skew that failed in run 007 is now well inside its 0.5 ns limit::

    PASS  slack        66 of 66 items passed, 98 s
    PASS  clocks       21 of 21 items passed, 216 s
    port_skew/func_a/slow_1p08V_125C/clk_a: 0.075237 ns (at most 0.5), u_merger.prim_rx[0].u_rx.entry[2][25]$_DFFE_PP_/CLK at 3.528, mean 3.603

The other groups of sign-off were not run, DRC and LVS among them. The extra clock wire and the
2.9% more cell area have not been judged for routing congestion beyond the router's own count of
no violations.
