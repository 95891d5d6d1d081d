023 Release 2.0 top against release 1.1, cycle by cycle
=======================================================

Release 2.0 keeps every output of the top cycle for cycle equal to release 1.1's, resets included.
Run 020 showed this for the partition alone. The top's own changes were not compared yet, and the
largest of them is in the coincidence map, whose window state moved from a shifting ring to 64
addressed entries per lane. The two releases hold different internal state in the middle of a map
round, so a core reset there is the case that most needed a check.

Bench
-----

``lp/tb/top_compare_tb.sv`` runs release 2.0's ``fraser_roi`` (as ``dut``, from
``build/lp/src`` with the SRAM and cell models of the main bench) beside release 1.1's
``fraser_roi_r11`` from ``make lp-reference``. Both get the same inputs, and their outputs are
compared at every falling edge of clk_a, clk_b and pclk, so that they are also compared while the
core clock is stopped by a reset or a switch. Comparison starts at the end of the power-on reset.
That reset is two pulses, because from zero or random contents the reset synchronizers may already
read 0 and would give the flops behind them no falling edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Output
     - Compared
   * - ``prim_valid``, ``wave_valid``, ``pready``, ``pslverr``, ``irq``, ``scan_out``
     - at every falling pad-clock edge
   * - ``prim_data``
     - while ``prim_valid`` is high
   * - ``wave_data``, ``wave_last``
     - while ``wave_valid`` is high
   * - ``prdata``
     - in the cycle a read completes (``pready`` high in the access phase)

The stimulus is random, from the bench's own generator, with one stream per process:

* Each ADC group's frame is clean, late (samples held back one to three cycles), idle, started off
  phase, or random valid and sof bits. One group or all four pause for a few periods now and then,
  and the whole stream restarts at another phase about once a run, so the timer unlocks and locks
  again. Pulses come on every channel, and the next two channels often join them, which gives
  coincidences.
* ``prim_ready`` and ``wave_ready`` are always high, random, mostly low or mostly high, by segment.
* The APB master writes THRESHOLD, FIR, COINC and CHANNEL_MASK0 to CHANNEL_MASK3, IRQ_ENABLE and
  IRQ_STATUS, writes read-only and unmapped addresses, and reads every address from 0x000 to 0x03C
  and some unmapped ones.
* A core reset comes every 500 to 5,500 core cycles. Three in four wait for a map round and then a
  random number of cycles into it, and the pulse lasts 0.1 ns to about 500 ns.
* ``presetn`` pulses every 1,000 to 6,000 pclk cycles, for 1 ns to 300 ns.
* ``clk_sel`` toggles every 15,000 to 55,000 core cycles, and one toggle in four is reversed
  while the switch is still in progress.
* ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

The pad clocks have half periods of whole picoseconds (4.167 ns, 5.208 ns and 20 ns), and every
asynchronous input is moved off all pad-clock edges, so the order of an input change and a clock
edge is never left to the simulator.

A seed passes only when nothing differs and the run reached at least 20 resets inside a map round
(entry index 1 to 62), 10 of them with a window open, 5 APB resets, a switch each way, a late
sample, 1,000 primitives, 200 windows, 20 mask writes, 100 reads, a ``pslverr`` and ``irq``.
Otherwise it fails and names the cases it fell short in.

Results
-------

``make compare-top`` builds the bench with Verilator into ``build/top_compare`` and runs seeds 1
to 4 at once, one thread each, for 200,000 core cycles. Seeds 2 and 4 start from random flop and
memory contents. All four pass.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 10 10 12 12 12 10 10

   * - Seed
     - Core resets
     - In a round (entry indices)
     - Windows open
     - APB resets
     - Switches to B / A
     - Primitives
     - Descriptors issued
     - Windows read
     - Mask writes
   * - 1
     - 69
     - 68 (46)
     - 60
     - 13
     - 3 / 2
     - 11,127
     - 9,824
     - 7,368
     - 727
   * - 2
     - 68
     - 66 (38)
     - 54
     - 14
     - 4 / 4
     - 11,432
     - 9,105
     - 6,830
     - 732
   * - 3
     - 64
     - 63 (41)
     - 52
     - 13
     - 3 / 2
     - 11,640
     - 9,427
     - 7,770
     - 739
   * - 4
     - 63
     - 61 (40)
     - 56
     - 14
     - 3 / 2
     - 13,120
     - 9,312
     - 6,135
     - 707

Each seed also compared about 2,600 reads (about 400 of them answered with ``pslverr``) and
35,000 to 41,000 waveform words. Descriptors issued are counted at release 1.1's map, and more are
issued than read, since the queue drops some on a full queue or for age. The whole target took 45
to 54 s, of which the build took 26 to 32 s, so it is a step of ``scripts/ci.sh``.

Failure on a bad input
----------------------

Three faults were written into scratch copies of release 2.0's ``coinc_map.sv`` outside the
repository and compiled in place of the real one with ``DUT_ROOT`` pointing at the copy. Every
seed failed on each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First difference, seeds 1 to 4 (core cycle)
   * - Entry 37's write-back suppressed (its clock gate never opens)
     - ``wave_data`` at 1,537, 7,932, 1,053, 845
   * - Coincidence bit select off by one (``index + 1``)
     - ``wave_valid`` at 987, 752, 686, 602
   * - Entries' open bits without their reset
     - ``wave_valid`` at 2,789, 27, 1,973, 32

From the first fault::

    cycle 1537 (13322.064 ns): wave_data is 000000004cc00002 in release 2.0 and 000000004ac00002 in release 1.1
    BENCH FAIL: wave_data differs first at cycle 1537 (seed 1)
    run_top_compare: failed seeds: 1 2 3 4

The header names channel 38 where release 1.1 names 37. In the third fault, seeds 1 and 3 fail
after their first mid-round reset, and seeds 2 and 4 at once, from their random open bits. A run of
20,000 cycles on the real design failed as it should, with ``the stimulus fell short in mid-round
resets, resets with windows open, APB resets, clock switches``. A missing source fails before the
build, and so does a missing Verilator. The scratch copies are not kept.

Not checked
-----------

* Scan mode. ``scan_en`` and ``test_mode`` stay low, for the reason given in run 020.
* Data outputs outside their valids, and ``prdata`` outside a completed read.
* Clock frequencies other than 120 MHz, 96 MHz and 25 MHz, and stretched or jittered clocks.
* Four-state behaviour. Verilator runs two-state, so X after reset is left to the four-state check.
* The bench is not an extra bench of the release 2.0 sign-off, whose configuration was not changed
  here, so it adds nothing to that sign-off's coverage or mutant figures.
