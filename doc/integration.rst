Chip integration
================

fraser-roi sits between the ADC bank, which lies along its south edge, and the serializer, which
lies across the die to the north. The block is a 4,768.8 x 1,591.38 um rectangle (7.589 mm², 3:1)
with its four partitions (``u_part0`` to ``u_part3``, west to east) in a row above a 20 um strip
along the south edge, and the top's own logic in the 327 um band above them. Each partition is
1,159.68 x 1,243.62 um, with 30 um channels between them and 20 um margins at the ends. Port
functions and timing are given in *fraser-roi interface*. Every figure below comes from run 017,
the release build, unless another run is named.


Pins
----

All signal pins sit on the die edge. The west edge carries horizontal layers and the north and
south edges vertical ones.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 36

   * - Edge
     - Ports
     - Layers
     - Position
   * - south
     - ``adc{g}_data``, ``adc{g}_valid``, ``adc{g}_sof``
     - Metal2 (groups 0 and 3), Metal4 (groups 1 and 2)
     - below partition g, next to its ADC pins: x 980.2 to 992.6, 2,169.6 to 2,182.1, 3,359.0 to
       3,371.5 and 4,549.4 to 4,561.9 um
   * - north
     - ``wave_*``, ``prim_*``
     - Metal2 and Metal4
     - ``wave_*`` at x 2,085.1 to 2,101.4 um, ``prim_*`` at x 2,653.4 to 2,684.2 um
   * - west
     - clocks, ``clk_sel``, resets, APB, ``irq``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - Metal3 and Metal5
     - y 1,274.3 to 1,580.9 um, within the top band
   * - over the die
     - VDD, VSS
     - TopMetal2
     - east-west straps, 6 um wide at an 80 um pitch, VDD and VSS alternating

The partition's own pins, which matter only to a tool that reads the partition's abstract, are on
Metal4: the ADC pins on its south edge at x 960.0 to 972.5 um, ``clk`` at x 575.04 um on its north
edge, and every other signal on the north edge between x 1.9 and 912.0 um. Its VDD and VSS pins are
the TopMetal1 straps. The partition's pins are held at fixed positions (``flow/roi_partition/pins.tcl``),
so a change inside the partition does not move them.

The partition's abstract obstructs Metal1 to TopMetal1 over its whole outline, so the top routes
nothing across a partition below TopMetal2 and reaches its pins only at its edges. The top's own
abstract obstructs Metal1 to TopMetal2 over the whole die, so the chip routes nothing across the
block.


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

The ADC bank is balanced to the same clock pads, so the core insertion delay from either pad
through the mux must stay within 5.1 ns. The table gives it from each pad to the core registers of
the top and all four partitions, measured flat across both levels by ``scripts/clock_tree.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Pad
     - Corner
     - Latest register (ns)
     - Earliest register (ns)
     - Skew (ns)
   * - clk_a
     - slow
     - 3.659
     - 3.216
     - 0.443
   * - clk_a
     - typ
     - 2.396
     - 2.096
     - 0.301
   * - clk_a
     - fast
     - 1.640
     - 1.434
     - 0.206
   * - clk_b
     - slow
     - 3.661
     - 3.218
     - 0.443
   * - clk_b
     - typ
     - 2.392
     - 2.092
     - 0.301
   * - clk_b
     - fast
     - 1.639
     - 1.432
     - 0.206

The mean arrival, from which the hand-off SDC counts the port budgets, lies between those figures.
Each partition's clock pin leads the partition's own registers by its internal tree, 1.28 ns on
average at the slow corner, which its Liberty views carry in their arcs. A chip-level timing run that reads
the partitions as macros must use those views, not the pin as a register.

**Clock mux and switching.** The core clock comes from a glitch-free mux of clk_a and clk_b, with
``clk_sel`` low for clk_a and high for clk_b. ``clk_sel`` is asynchronous and may change at any
time, but a switch should be made with the samples idle. A switch takes about 100 ns, during
which the core clock is low for at least two clk_b periods, and a new ``clk_sel`` value is taken
only once the previous switch has finished. Two rising edges of the core clock are never closer
than one clk_a period. The clock-switch testbench shows the shortest mux pulse at 4.1667 ns (half
a clk_a period) and capture resumed within 29 cycles over 5,478 cases (landing checks). Both pad
clocks must run while a reset is held or released and during a switch, because the mux control
runs on both. At other times the pad clock that is not selected may stop. The timer locks again
on the first ``adc_sof`` after the gap, and windows across the gap send the missing samples marked
lost. In ``test_mode`` scan_clk drives the core and the pclk trees.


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
effect of each reset alone is given in the specification, under Resets. After ``rst_n`` the block
takes no sample for about 70 cycles (the reset synchronizer and a 64-cycle memory clear), so the
ADC bank's first ``adc_sof`` may come at any time after that. The configuration is sent to the core
again within 10 pclk periods of either reset, before the first sample. In ``test_mode`` both
resets reach their flops directly.


Scan
----

Every flop except the clock mux control is a mux-D scan flop. For shift, ``test_mode`` is held
high, which puts scan_clk on both trees and bypasses the reset synchronizers, and ``scan_en`` is
held high, which selects the scan inputs and opens every clock gate. For capture ``scan_en`` is
low and ``test_mode`` stays high. In functional use both are held low. The scan outputs are driven
in every mode.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Top ports
     - Chain
     - Flops
   * - ``scan_in[4g+i]``, ``scan_out[4g+i]``, g = 0..3, i = 0..3
     - chain i of partition g (``u_part0`` to ``u_part3``)
     - 1,036 each
   * - ``scan_in[16]`` to ``scan_in[18]``, ``scan_out[16]`` to ``scan_out[18]``
     - top chains 0 to 2, on the core tree
     - 2,476, 2,477 and 2,476
   * - ``scan_in[19]``, ``scan_out[19]``
     - top chain 3, on the pclk tree
     - 252

That is 4,144 scan flops in each partition and 7,681 in the top, 24,257 in all, each on exactly
one chain. The longest chain takes 2,477 shift cycles, 99 us at 25 MHz. ``scripts/scan_shift.sh``
shifts a pattern through every chain of the routed netlists and sees it unchanged.


Power
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Supply pins
     - Grid
   * - ``roi_partition``
     - VDD, VSS on TopMetal1
     - Metal1 rails, Metal5 straps east-west (over the SRAMs' Metal4 supply pins in releases 1.0
       to 2.0, over the whole partition in release 2.1), TopMetal1 straps north-south
   * - ``fraser_roi``
     - VDD, VSS on TopMetal2
     - Metal1 rails and TopMetal1 straps in the top band, TopMetal2 straps east-west over the whole
       die, joined to the partitions' TopMetal1 pins

The block's static drop is held to 3% per rail, shared as 2.0% inside a partition and 1.0% in the
top's grid. Sign-off's static analysis, with ideal supplies on the pins and the workload run's
activity, gives 0.049% (0.58 mV, VSS) inside a partition and 0.060% (0.72 mV, VDD) in the top's grid. The
chip's own grid above the TopMetal2 pins is not counted in this. The workload run draws 16.7 mW in
one partition, 5.8 mW of it in its SRAMs, and 101.9 mW in the whole block. The SRAMs' Liberty views
carry leakage only, so their share is an estimate.

The chip's TopMetal2 lines that run beside the block's straps must keep the kit's TM2.bR spacing
against them: 5 um where either line is wider than 5 um and the two run side by side for more than
50 um. The block's own straps keep 34 um between VDD and VSS (``scripts/tm2_spacing.py``).


Fill and density
----------------

Beyond the filler cells that close the standard-cell rows, no fill is inserted in either level.
The kit's density rules are therefore left to the chip's fill,
which must cover the block too: AFil.g and AFil.g1 (global Activ density 35% to 55%), AFil.g2
and AFil.g3 (Activ in every 800 x 800 um window 25% to 65%), GFil.g (global GatPoly density at
least 15%), M1.j and M1.k, and the same rules of Metal2 to Metal5 (global density 35% to 60%),
TM1.c and TM1.d, and TM2.c and TM2.d (global density 25% to 70%). The SRAMs and the partitions'
obstructed areas take their own layout as it is. Density was checked at neither level.


Hand-off set
------------

``make handoff`` writes each level's hand-off set to ``build/handoff/LEVEL/``, from the final
layout (``build/LEVEL/final.def`` and ``final.gds``). None of it is committed. ``MANIFEST.tsv``
lists every file with its size, SHA-256, the commit of the checkout (with ``-dirty`` when it had
uncommitted changes) and the run it came from (``HANDOFF_RUN``, by default the build folder). Its
header names the layout and the cell Liberty that the set was timed with, with its revision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - merged layout with the SRAMs and standard cells, each cell once (``final.gds``)
   * - ``LEVEL.lef``
     - abstract with signal and supply pins, obstructions and the antenna figures of each signal pin
   * - ``LEVEL.v``
     - final Verilog netlist with scan (``final.v``)
   * - ``LEVEL.pg.v``
     - the same netlist with VDD and VSS connected to every cell and SRAM, for the chip's LVS
   * - ``LEVEL_CORNER.spef``
     - parasitics at the slow, typ and fast corners
   * - ``LEVEL_MODE_CORNER.lib``
     - timing model of the level in func_a, func_b or scan_shift at one corner, nine in all
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of the mode with the port budgets written as numbers for that corner, nine in all

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (the SRAMs' fast view is at
-55 C). A timing run of one mode and corner reads the netlist, the SDC of that mode and corner,
the SPEF of the corner, and the cell and SRAM Liberty of the corner. At the top it also reads the
partition's Liberty of the same mode and corner. The SDC is read before the SPEF, because a load
that is set after the SPEF is timed wrongly until the SPEF is read again.

Each signal pin of the abstract carries the antenna figures that the abstract writer takes from
the layout: gate and diffusion area (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), partial metal and
cut areas, and the largest cumulative ratios (``ANTENNAMAXAREACAR`` and the like). For example,
the partition's ``adc_data[0]`` gives 0.1807 um² of gate, the input of its port buffer, and
2.0154 um² of diffusion, its antenna diode.

The SPEF is extracted the way sign-off extracts it, by OpenROAD with the kit platform's rules and
the technology LEF's via resistances. The typ corner is that extraction, and every capacitance is
scaled by 1.12 at slow and 0.88 at fast, with resistance as extracted. Against the sign-off SPEF
of the same layout every net matched at all three corners (on the layout of run 013, where the
set was first compared, to within 1e-8 pF).

Each Liberty view is written in a session that has only its corner loaded. It comes from the
mode's constraints without the port drivers, which would otherwise be counted into every arc, and
with ``scan_en`` left free, so that the scan inputs keep their checks in every mode. The top's
views read the partition's view of the same mode and corner.

Every timed session of the hand-off reads the cell Liberty that sign-off reads, that of the kit's
flow platform (revision 0.1.3, ``$FLOW_HOME/platforms/ihp-sg13g2/lib``). The layout reads the
kit's own (revision 0.1.4), through ``read_kit`` in ``flow/common/kit.tcl``, and the hand-off
leaves it so. The newer cells are slower. Timed with them, run 017's set still meets timing in
every session (worst setup +0.225 ns, worst hold +0.049 ns), but loses up to 0.17 ns of setup
against the sign-off figures.

Our constraints count the port budgets from the mean clock arrival at the registers, through
procedures of the sign-off command (``/opt/signoff/sdc.tcl``) that a chip team does not have. In
the hand-off SDC each budget is a number instead. Sign-off's ``at_mean_arrival`` names the
register nearest the mean as reference pin, and a timer counts a ``-max`` budget from that
register's late arrival and a ``-min`` budget from its early one. The hand-off SDC adds these
arrivals to the input budgets and takes them off the output budgets, as measured with sign-off's
views and the SPEF of the corner. In func_a at the slow corner of run 017, for example, clk
reaches the partition's registers 1.2814 ns after its edge on average, and the register nearest
that mean sees it at 1.3454 ns late and 1.2173 ns early, so the ADC inputs' 3.8 ns budget becomes
``set_input_delay -clock clk -max 5.1454`` and their 0 ns minimum becomes ``-min 1.2173``. The
SDC also sets the clocks propagated. The arrivals are measured with sign-off's cell Liberty.

A plain timer's ``check_setup`` also needs a few lines that sign-off does without, and the top's
hand-off SDC gets them at its end, from ``constraints/fraser_roi/handoff/MODE.sdc``. Our own
constraints stay as they are, because they feed the signed-off layout. Each added line carries
its reason in the comment above it.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Mode
     - Added line
     - Reason
   * - func_a
     - ``set_disable_timing -from CLK -to GCLK`` on ``u_clk_ctrl.u_gate_b.u_cell``
     - case analysis holds gate B off, but its clock network still carried clk_b to every core
       register pin
   * - func_b
     - the same on ``u_clk_ctrl.u_gate_a.u_cell``
     - the same for gate A and clk_a
   * - func_a, func_b
     - ``set_case_analysis 0`` on ``scan_clk``
     - scan_clk reaches only the test side of the clock muxes
   * - func_a, func_b
     - ``set_input_delay 0.0`` on ``rst_n`` (core clock) and ``presetn`` (pclk)
     - both are released through synchronizers, which sign-off's crossing check covers
   * - scan_shift
     - ``set_disable_timing -from A0 -to X`` on ``u_clk_ctrl.u_core_mux.u_cell``
     - clk_a and clk_b still reached the core tree's network through the functional side
   * - scan_shift
     - ``set_case_analysis 0`` on ``pclk``
     - pclk reaches only the functional side of the APB mux

The zero input delays let the timer start paths at the resets, so the maximum delays of our
constraints on them now apply in the set. On the layout of run 013, where the additions were
first tried, those paths had 7.284 ns (``rst_n``) and 39.510 ns (``presetn``) of slack at the slow
corner, and against the same set without the additions no worst slack moved by more than
0.0003 ns. Every other line of the hand-off SDC is the committed one, comments included.

Run 017 read each level's set in plain OpenSTA sessions, one a mode and corner
(``scripts/handoff_timing.py``): ``check_setup`` was clean in all 27, and every worst setup and
hold slack agreed with the sign-off's within 1% of the period, the partition's to 0.0001 ns and
the top's on the partitions' views to 0.034 ns. The top read flat, with the partition netlists
and their SPEF, gives the partition's sign-off hold and a setup slack between the two levels'
sign-off figures.


Release 1.1
-----------

Release 1.1 adds the channel mask (CHANNEL_MASK0 to CHANNEL_MASK3 at 0x030 to 0x03C, see
*fraser-roi interface*, APB registers) as a functional ECO on release 1.0's routed top. The
partitions are the released ones, views and all. The ECO top keeps release 1.0's ports, pins,
pin order, outline and the place of every cell that it keeps; sign-off's frozen check compares the
final layout with release 1.0's (no cell moved or resized). Figures in this section are from run
019 unless another run is named.

What changes for the chip:

- Software gains four registers, reset value 0 (no channel masked). Every other address, and the
  unmapped answer at 0x02C and from 0x040 up, is as in release 1.0. A masked channel's hits are
  kept out of the coincidence map from the ``hit_strobe`` at which the mask is in the core, and
  its primitives are dropped at the top; its waveform samples go out only inside a window of its
  own.
- ``pwdata[31:24]``, unread in release 1.0, now feed the mask registers, each through a port
  buffer of its own.
- Scan: the 256 new APB-side flops (mask staging and transfer registers) join top chain 3 on the
  pclk tree, now 508 flops, and the 128 new core shadows join top chain 2, now 2,604 flops. The
  longest chain takes 2,604 shift cycles, 104 us at 25 MHz; the ports are unchanged.
- The top's cells: 2,985 added (384 flops, their leaf and mid clock buffers, the patched logic,
  repair buffers and hold cells), 246 removed (dead gates of the patched cones and their antenna
  diodes), none moved.

The ECO top's hand-off set sits beside release 1.0's in ``build/handoff/fraser_roi_eco/``, built
by the same ``make handoff`` and with the same content as the table above, file names starting
``fraser_roi_eco``. The cell inside is still ``fraser_roi``, with the same ports. The abstract
(``fraser_roi_eco.lef``) has release 1.0's pin shapes and obstructions; only the antenna figures
of the pins whose nets the ECO rewired differ (40 of 290 in the working build's set, among them
``pwdata[31:24]``, which now reach a gate). The netlists hold the new registers, and the SPEF and
the nine Liberty views come from the ECO layout, timed with the constraints of release 1.0's
top. A chip that takes release 1.1 replaces release 1.0's top files
by these and keeps the partition's.


Release 2.0
-----------

Release 2.0 is the low-power respin of both levels of release 1.1, with the same ports, registers
and function (*fraser-roi interface*). Both levels are laid out again, as ``roi_partition_lp`` and
``fraser_roi_lp``, from RTL that clocks most registers only when they load and keeps the map's
window state in addressed entries, with clock trees sized to their load (*fraser-roi
specification*, Clock gating in release 2.0). The floorplans, SRAM positions and power grids are
the released levels'.

What changes for the chip:

- Nothing at the ports or in software. The register map, the resets, the scan ports and the way to
  shift are those of release 1.1, and ``scan_en`` high opens every clock gate, the new ones
  included.
- Both layouts are new. Each abstract keeps its level's outline, pin shapes, pin positions, pin
  order and obstructions, while the antenna figures of its pins come from the new layout. The
  cells inside are still ``roi_partition`` and ``fraser_roi``.
- The timing views are new: the netlists, the SPEF and the nine Liberty views of each level come
  from the new layouts, timed with the released levels' constraints. The clock trees are new too,
  so the insertion figures in Clocks above belong to release 1.0. Release 2.0 is held to the same
  5.1 ns insertion and 0.7 ns skew, and its clock network's slew to 0.4 ns at the slow corner
  (``make own-checks-lp``, run 025).

``make handoff`` writes release 2.0's sets beside the others, in ``build/handoff/roi_partition_lp/``
and ``build/handoff/fraser_roi_lp/``, with the content of the table in Hand-off set and file names
starting with the level's name. The top's views and its hand-off sessions read
``roi_partition_lp``'s views of the same mode and corner. A chip that takes release 2.0 therefore
replaces the files of both levels, and must not mix release 2.0's top with an earlier partition's
views, or the other way round.

Both levels are judged by sign-off configurations of their own, ``roi_partition_lp`` and
``fraser_roi_lp``, which take the released levels' locked limits and add goals: power, at least
0.2 ns of setup and 0.05 ns of hold slack, a primitive latency of 8 cycles and at least 990
waveform words per 1,000 cycles.

**Power.** In the workload run release 2.0 draws 12.1 mW in one partition and 58.9 mW in
the whole block, 10.6 mW of it in the top's own logic (run 025). Release 1.1 draws 16.7 mW,
102.4 mW and 35.8 mW (run 019), and the goals are at most 15.0 mW a partition and 80 mW for the
block. The SRAMs are accessed as in release 1.1, and their share is still an estimate. The figures
belong to the testbench's workload, with every channel busy, and a chip's own traffic will give
others. The static drop of both levels is judged against the limits of release 1.1.


Release 2.1
-----------

Release 2.1 is release 2.0 with its function repaired where it broke the specification
(*fraser-roi specification*, Overview), with the same ports, registers and register map. Both
levels are laid out again, as ``roi_partition_r21`` and ``fraser_roi_r21``, on the released
floorplans and SRAM positions.

What changes for the chip:

- Nothing in software. At the ports, windows keep their periods across a COINC change, a
  ``presetn`` and a relock, every stored period is judged once for every channel across a relock,
  the lock period's samples are sent as lost, only the sample of an order error is refused, and
  the first snapshot after ``presetn`` sets the IRQ_STATUS bits of non-zero counters.
- The partition has east-west Metal5 straps over its whole outline, 1.2 um wide, one VDD and one
  VSS every 37.8 um. Its abstract obstructs Metal1 to TopMetal1 over the outline as before, so the
  top's routing sees no change.
- In scan shift ``scan_en`` is timed as an input on scan_clk, with the west edge's 16 ns budget at
  the top, and the hand-off SDC of scan_shift carries it.
- The timing views are new, from the new layouts and release 2.1's constraints
  (``constraints/roi_partition_r21/`` and ``constraints/fraser_roi_r21/``).
- In the top's netlist the map's window fields are one vector for each lane: its flops are named
  ``u_map.entry[K].lane[L].start[B]`` and ``u_map.entry[K].lane[L].last[B]``, where release 2.0
  has ``u_map.entry[K].start[L][B]`` and ``u_map.entry[K].last[L][B]``.

``make handoff`` writes release 2.1's sets in ``build/handoff/roi_partition_r21/`` and
``build/handoff/fraser_roi_r21/``, and the top's sessions read ``roi_partition_r21``'s views of
the same mode and corner. As with release 2.0, a chip replaces the files of both levels together.


Checks by level
---------------

Both levels are judged by the installed ``signoff`` command, one configuration each in
``signoff/``: the partition first, then the top, whose DRC and LVS read the partition's run. Run
017 gave SIGNOFF PASS at both levels in whole runs, in all three modes, and the release bars
(``--release``) passed on the same build. Our own scripts cover what the command does not.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - ``roi_partition``
     - ``fraser_roi``
   * - Setup and hold, three modes, slow / typ / fast, 5% OCV
     - sign-off, on its own
     - sign-off, partitions as their Liberty views; and flat with both netlists
       (``scripts/flat_timing.tcl``)
   * - Clocks, port skew, slew, loads
     - sign-off
     - sign-off, partitions as registers clocked apart; insertion and skew flat
       (``scripts/clock_tree.tcl``)
   * - Testbench, coverage, mutants
     - sign-off, through the top's bench
     - sign-off, with the partitions in RTL
   * - Gate-level simulation
     - sign-off, the partition's netlist inside the top's RTL
     - sign-off, the top's netlist with RTL partitions; and fully flat, both routed netlists
       (``scripts/gatesim_starts.sh``)
   * - Equivalence with the RTL, ``scan_en`` at 0
     - sign-off
     - sign-off, partitions as black boxes
   * - Crossings
     - sign-off
     - sign-off
   * - DRC
     - sign-off, main and extra rules, SRAMs as black boxes
     - sign-off, main rules, partitions as black boxes on their passing run. Main and extra rules
       with the partitions read inside, 0 markers: run 016
   * - LVS
     - sign-off, SRAMs as black boxes
     - sign-off, partitions as black boxes on their passing run
   * - Antennas, routing, grid, static drop
     - sign-off
     - sign-off
   * - Scan chains
     - ``scripts/scan_shift.sh``
     - ``scripts/scan_shift.sh``, all 20 chains through the partitions
   * - TopMetal2 spacing
     - none (no TopMetal2)
     - ``scripts/tm2_spacing.py``
   * - Outputs known after reset
     - ``tools/xcheck.sh``, in the top
     - ``tools/xcheck.sh``

Not checked at either level: density (no fill is inserted), the SRAMs' insides (the kit's
layout, taken as right), and dynamic drop. The SRAMs' power is an estimate. The window held for
65,536 periods and the switch of the core clock are covered by RTL runs alone, since they are too
long for, or look inside, the gate-level benches.
