Chip integration
================

fraser-roi is placed between the ADC bank, which lies along its south edge, and the serializer,
which lies across the die to the north. The block is a 4,730 x 1,577 um rectangle (7.46 mm²) with
the four partitions in a row along the south edge. The outline is an estimate until the first
synthesis sets it again. Port functions and timing are given in *fraser-roi interface*.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Ports
     - Placement
   * - south
     - ``adc{g}_data``, ``adc{g}_valid``, ``adc{g}_sof``
     - below partition g, next to its ADC group
   * - north
     - ``prim_*``, ``wave_*``
     - centre, above the readout merger
   * - west
     - clocks, ``clk_sel``, resets, APB, ``irq``, test and scan
     - within the top band, the 312 um below the north edge


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Notes
   * - clk_a
     - 8.333 ns
     - core clock in mode A, from a pad
   * - clk_b
     - 10.416 ns
     - core clock in mode B, from a pad, asynchronous to clk_a
   * - pclk
     - 40 ns
     - APB, asynchronous to both
   * - scan_clk
     - 40 ns
     - scan shift only

The ADC bank is balanced to the same clock pads, so the block's core insertion delay must stay
within 5.1 ns from either pad through the mux. The estimate is 3.9 ns, and the skew across the
partitions and the top is held within 0.7 ns. Both figures are measured on the flat layout.

Both pad clocks must run while a reset is held or released and during a mode switch, because the
mux control runs on both. ``clk_sel`` is asynchronous. A switch must be made with the samples idle,
and it takes about 100 ns (estimate), during which the core clock is low for at least two clk_b
periods. Capture resumes with the first sample that the ADC bank delivers on the new clock. The
timer locks again on the first ``adc_sof`` after the gap, and windows across the gap send the
missing samples marked lost.

Each partition's clock pin leads the partition's own registers by its internal tree, about 1.3 ns
(estimate), which its Liberty view carries in its arcs. A chip-level timing run that reads the
partitions as macros must use those views, not the pin as a register.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - Reset
     - Domain
     - Minimum
     - Notes
   * - rst_n
     - core and clock control
     - 120 ns
     - asynchronous assert, released on each clock by the block's own synchronizers
   * - presetn
     - APB registers
     - 120 ns
     - likewise, on pclk

Either reset may be applied alone, and the order in which the two are released is free. The
derivation of the minimum lengths and the effect of each reset alone are given in the
specification, under Resets. After ``rst_n`` the block takes no sample for about 70 cycles (the
reset synchronizer and a 64-cycle memory clear), so the ADC bank's first ``adc_sof`` may come at
any time after that. In ``test_mode`` both resets reach their flops directly.


Scan
----

Every flop except the clock mux control is a mux-D scan flop, with ``scan_en`` as shift enable and
clock-gate test enable and ``test_mode`` held high. In test mode scan_clk drives both the core and
the pclk trees. Each partition has 4 chains and the top has 4.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Top ports
     - Chain
   * - ``scan_in[4g+i]``, ``scan_out[4g+i]``, g = 0..3, i = 0..3
     - chain i of partition g (``u_part0`` to ``u_part3``)
   * - ``scan_in[16+i]``, ``scan_out[16+i]``, i = 0..3
     - top chain i

No top chain mixes the core tree with the pclk tree. Chain lengths follow from synthesis and are
not known yet. At about 900 flops per partition chain a load takes 36 us at 25 MHz (estimate).


Power
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Supply pins
     - Grid
   * - ``roi_partition``
     - VDD, VSS on TopMetal1
     - Metal1 rails, Metal5 straps east-west, TopMetal1 straps north-south
   * - ``fraser_roi``
     - VDD, VSS on TopMetal2
     - TopMetal1 straps in the top band, TopMetal2 straps east-west over the whole die

The block's static drop is held to 3% per rail, 2.0% inside a partition and 1.0% in the top's grid.
The chip's own grid above the TopMetal2 pins is not counted in this. TopMetal2 lines of the chip
that run beside the block's must keep the PDK's TM2.bR spacing against them (5 um where either line
is wider than 5 um over more than 50 um side by side).


Hand-off views
--------------

The views below are built by the Makefile from one layout, in ``build/LEVEL/`` (``make gds`` and
``make views``). None is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Content
     - Status
   * - GDS
     - merged layout with the SRAMs and standard cells (``final.gds``)
     - both levels
   * - LEF
     - abstract with pins and obstructions (``LEVEL.lef``)
     - both levels
   * - Liberty
     - timing model for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, one corner a session
     - both levels
   * - netlist
     - final Verilog netlist with scan (``final.v``)
     - both levels
   * - SPEF
     - parasitics from our own extraction (``final.spef``), one file for all corners
     - both levels
   * - SDC
     - constraints for func_a, func_b and scan_shift, in ``constraints/LEVEL/``
     - both levels

The Liberty views are written from the func_a constraints without the port drivers, so they time
the core on clk_a. The top's view reads each partition's view of the same corner. A chip that runs
the top on clk_b or in shift uses the SDC of that mode with the netlist and SPEF instead.


Sign-off
--------

The block is judged by the installed ``signoff`` command, with one configuration for
``roi_partition`` and one for ``fraser_roi`` in ``signoff/``. The partition is run first, then the
top, which lists the partitions as registers clocked apart for the port-register check. The block is
ready for hand-off when a run of ``make signoff`` from a clean checkout gives SIGNOFF PASS at both
levels in all three modes from one layout. The partition has passed; the top has not (see the
README).
