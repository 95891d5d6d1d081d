001 First synthesis and the map depth
=====================================

Both levels were synthesized at full size at 8.333 ns on clk_a with the slow library, registers
kept under their RTL names and 0.18 ns added to the setup uncertainty for the later scan swap.
The partition came to 12,101 cells (4,138 registers, 48 clock gates, three SRAMs). The top's own
logic, with the partition as a black box, was synthesized at three map depths to choose
``MAP_DEPTH``:

=========  ===========  =========  ===========================  ==================
MAP_DEPTH  Top cells    Registers  Whole design (4 partitions)  Synthesis slack
=========  ===========  =========  ===========================  ==================
8          21,607       6,518      70,011                       +0.14 ns
10         22,334       6,774      70,738                       +0.49 ns
12         22,899       7,030      71,303                       -0.19 ns
=========  ===========  =========  ===========================  ==================

The plan asks for the even depth from 4 to 12 whose total comes nearest 79,000 cells. Every depth
stays below it, so we took 12, the largest. Nothing was added to make up the difference, and the
design is about 10% under the planned size. The partition is 24% under its 16,000-cell estimate
(the plan counted 3,600 flops and we have 4,138, but far fewer other cells), and the top is 53%
over its 15,000, mostly in the merger's receive buffers and the descriptor queue.

The slack at depth 12 is synthesis's estimate with ideal clocks. The worst path runs from the
period count through the 16-bit age subtraction into the descriptor queue's input stage
(``u_queue.in_age``), which synthesis built as a ripple chain to save area. Placement repairs it
(see the runs table).

The figures are from synthesis of commit 3d2efe4 with the flow's synthesis script, the top with
``--blackbox roi_partition``.
