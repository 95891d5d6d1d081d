005 Top, timing and layout checks of the first routed top
=========================================================

The first routed top met setup and hold in func_a and func_b at every corner. The timing and
layout groups of sign-off failed on these lines::

    ERROR power   yosys exited with 1: final.v:82863: ERROR: Cannot add cell `\clk_tap0' because a signal with the same name was already created
    FAIL  parasitics  7 of 30547 loaded nets have no or partial parasitics (unrouted or open?): clk_tap0, clk_tap1, clk_tap2, clk_tap3, clk_trunk_left and 2 more
    FAIL  electrical  slew/func_a/slow_1p08V_125C: 5 pins over; worst output216/A 2.727 ns (at most 2.507)
    FAIL  slack       hold/scan_shift/slow_1p08V_125C: -2.2954 ns, u_apb.transfer[44]$_DFF_P_/Q to u_apb.u_cfg.shadow[44]$_DFF_P_/D; 51 of 14549 endpoints miss
    FAIL  slack       output_hold/scan_shift/slow_1p08V_125C: -1.9603 ns, u_clk_ctrl.u_apb_reset.stage2$_DFF_PN0_/Q to scan_out[19]; 36 of 154 endpoints miss
    FAIL  clocks      port_skew/scan_shift/slow_1p08V_125C/scan_clk: 2.723 ns (at most 1.2), u_apb.prdata[2]$_DFFE_PN0P_/CLK at 1.536, mean 4.259
    FAIL  clocks      port_skew/func_a/slow_1p08V_125C/clk_a: 0.52283 ns (at most 0.5), u_merger.u_prim_out.out_data[20]$_DFFE_PP_/CLK at 3.134, mean 3.656

The trunk's buffers had the names of the nets that they drive, which a netlist cannot hold. They
are now named ``clk_tap0_buffer`` and so on.

The slew was on a 3.4 mm net from partition 3's ``scan_out[0]`` to the top's port on the west
edge, behind a single inverter. Our extraction read 0.50 ns there and sign-off read 2.73 ns.
Design repair now cuts wires longer than 1.5 mm before routing. A first try at 600 um drew a
warning that repeaters cost more than they save below about 1.5 mm, and when the ECO stage also
cut routed wires, it added 494 buffers, tore up 761 nets and left setup 2.9 ns short.

In shift, scan_clk drives both the core tree, through the trunk, and the APB tree, from the APB
test mux in the west. The APB registers saw the edge 2.8 ns before the core registers, so every
path from the APB side into the core's configuration shadows, and every APB output, missed hold.
A new stage after global route loads the shift constraints, puts delay cells at the APB test
mux's output until the APB tree leads the core tree by about 0.5 ns, and repairs hold in shift.
The lead is there because the APB chain's scan input is timed on the core clock into pclk in
func_a and func_b, which leaves that wire 0.2 ns of room. For the same reason the APB chain now
starts at the ungated APB flop nearest its scan input, where a gated one needed 1.9 ns of hold
cells and broke func_a setup by 1.6 ns.

=================================  =============  =============
Figure (slow unless marked)        Before         After
=================================  =============  =============
Shift hold, slow (ns)              -2.295         +0.171
Shift hold, fast (ns)              -0.905         +0.004
Worst slew at a pin (ns)           2.727          pending
Func setup, slow (ns)              +0.314         +0.166
Func hold, fast (ns)               +0.089         +0.106
APB delay cells                    0              5
=================================  =============  =============

The "after" column is our own extraction on the rebuilt top. The port skew of 0.523 ns in func_a
was not addressed on its own and is judged again in the next whole run.
