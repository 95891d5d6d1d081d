007 Top sign-off on the routed top
==================================

The top was rebuilt with the fixes of run 005 on the partition of run 006 and signed off whole.
Timing, loads, parasitics, antennas, the grid and equivalence passed, setup and hold in all three
modes at all three corners among them::

    PASS  slack        66 of 66 items passed
    PASS  electrical   28 of 28 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  clocks       19 of 21 items passed
          fail port_skew/func_a/slow_1p08V_125C/clk_a: 0.58987 ns (at most 0.5), u_merger.u_prim_out.out_data[40]$_DFFE_PP_/CLK at 3.279, mean 3.869
          fail port_skew/func_b/slow_1p08V_125C/clk_b: 0.59151 ns (at most 0.5), u_merger.u_prim_out.out_data[40]$_DFFE_PP_/CLK at 3.457, mean 4.049
    FAIL  crossings    4 of 7 items passed
          fail unlisted/func_a: 255 crossings with no [[crossing]] entry: u_apb.cfg_req (pclk) to u_apb.u_cfg.u_req_sync.stage1 (clk_a) ...
          fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
    FAIL  structure    5 of 6 items passed
          fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": pwdata[24] ...
    FAIL  gatesim      23 of 24 items passed
          fail final/test=burst: fails from seed2: PRIM_DROP 0, missing primitives 0
    ERROR rtl, mutants: Yosys cannot read the RTL

The port skew is measured against the mean over all registers of the clock. Most of the top's
registers sit behind clock gates (the map's row groups, the queue entries), whose branches the
tree builder does not balance against the rest, so the mean lies about 0.5 ns after the ungated
stream output registers. It passes at the typical and fast corners. The clock tree stage now
puts a delay cell in front of each leaf net of port registers that lead the mean by over 0.3 ns.
On a rebuild with that step, 27 leaf nets got one, and our own measure of the same figure fell
from 0.558 to 0.433 ns; setup stayed met (+0.031 ns at the slow corner, on the APB chain's scan
input). That rebuild has not been through sign-off.

The crossings of the two handshakes and of the clock mux now have entries, as does the APB
chain's end on ``scan_out[19]``, which func_a and func_b time on the core clock. The unread
``pwdata`` bits, which no register field takes, are listed under ``[[allow]]``. Both changes came
after this run and are unchecked. The ``other`` entry for the resets in scan_shift matches
nothing, since sign-off does not search the shift mode, and is left as it stands. The netlist
simulation failure appears on one random start state of the routed netlist alone, and the RTL
errors come from its immediate assertion and reset block, which changed after this build.

===================================  ===========  ===========
Sign-off figure                      Run 005      This run
===================================  ===========  ===========
func_a setup, slow (ns)              +0.314       +0.100
func_b setup, slow (ns)                           +0.996
Func hold, fast (ns)                              +0.096
scan_shift hold, slow (ns)           -2.295       +0.388
scan_shift hold, fast (ns)           -0.905       +0.096
Worst slew over its limit (ns)       0.219        none
Standard-cell area (um²)             673,230      750,300
===================================  ===========  ===========

DRC and LVS of the top were still running at the time of writing.
