020 Release 2.0 partition against release 1.1, cycle by cycle
=============================================================

Sign-off's mutation check of the respin partition left mutant 92 alive, a real fault in the new
clock gates of ``ped_filter``: slot 1's word-0 gate also opens on slot 1's word-1 load, so the
pedestal, seeded bit and x1 of the slot are overwritten with word 1. The locked testbench never
shows it, because its ADC stream never pauses inside a period, so every sample is taken before its
slot's word-1 load. Its branch coverage had also fallen from release 1.1's 98.19% to 97.95%, since
no locked case holds a channel over threshold long enough to saturate the time over threshold or
the sum.

Bench
-----

``lp/tb/partition_compare_tb.sv`` runs release 2.0's ``roi_partition`` (as ``dut``) beside release
1.1's, whose modules ``make lp-reference`` copies from the patched release 1.1 sources into
``build/lp/reference`` with the suffix ``_r11`` (``scripts/reference_copy.py``). Both get the same
inputs, driven on the falling edge, and their outputs are compared on the falling edge from the
end of the first reset on. Valids, readies, strobes, ``scan_out`` and every ``stat_*`` output are
compared in every cycle. ``hit_flags``, ``prim_data``, ``wave_data`` and ``wave_last`` are compared
while their strobe or valid is high, since the interface defines them only then.

The run is a chain of segments of 2,000 to 14,000 cycles, each with its own configuration, ready
patterns and descriptor rate:

* Each period's ADC frame is clean, late (some samples held back by one to three cycles), idle,
  started off phase, or random valid and sof bits.
* Short pulses come on every channel. One segment per run holds a random set of channels at 4095
  for 300 periods, after three periods at 0, with large positive coefficients and a low threshold.
* ``prim_ready`` and ``wave_ready`` are always high, random, mostly low or mostly high.
* Descriptors follow the boundary stream rules, with random channels, lengths and starts, mostly
  within the last 90 periods.
* The period count jumps now and then, the configuration changes between and inside segments, and
  resets of one to six cycles come at random outside the long pulse.

A run passes only when nothing differs and the stimulus reached a mid-run reset, a late sample, a
waveform word and primitives with saturated time over threshold and sum. Three runs of 120,000
cycles are registered in ``signoff/roi_partition_lp.toml``, the second from random flop and memory
contents. The first reset falls just after time zero, so that the asynchronous reset of a flop
behind a closed clock gate is seen by the simulator too. Each run takes about one second.

====  ======  ============  ==========  ===============  ===========  ==========
Seed  Resets  Late samples  Primitives  Saturated        Descriptors  Wave words
                                        (time, sum)
====  ======  ============  ==========  ===============  ===========  ==========
1     6       1,234         2,012       25, 19           3,898        33,053
2     8       1,369         2,161       12, 8            3,734        31,230
3     6       1,567         2,874       16, 7            3,636        30,721
====  ======  ============  ==========  ===============  ===========  ==========

The resets include the first one. Seed 2 runs from random contents.

Failure on a bad input
----------------------

A scratch copy of the respin's ``ped_filter`` with mutant 92 written in (word-0 enable of slot 1
also on word-1 loads) was compiled in place of the real one and failed every seed::

    cycle 19468: prim_valid is 0000000000000001 in release 2.0 and 0000000000000000 in release 1.1
    BENCH FAIL: release 2.0 differs from release 1.1 at cycle 19468 (seed 1)
    cycle 259: prim_valid is 0000000000000001 in release 2.0 and 0000000000000000 in release 1.1
    BENCH FAIL: release 2.0 differs from release 1.1 at cycle 259 (seed 2)
    cycle 314: prim_valid is 0000000000000001 in release 2.0 and 0000000000000000 in release 1.1
    BENCH FAIL: release 2.0 differs from release 1.1 at cycle 314 (seed 3)

Seed 1 fails late because its long pulse comes first, during which every frame is clean. The
scratch copy is not kept.

The bench first failed on the real design in the run from random contents, at cycle 74, with a
primitive's data differing. The first reset was then low from time zero, and a flop with an
asynchronous reset that sits behind a closed clock gate never saw an edge of it in the simulator,
so release 2.0 started with a random hit state that release 1.1's enabled flops had cleared. The
bench now lowers its reset after time zero, as any real reset does.

Sign-off
--------

``signoff run signoff/roi_partition_lp.toml --only lock,design,bench,coverage,mutants``:

========================  =================  ===================
Figure                    Locked bench only  With the comparison
========================  =================  ===================
Lines                     99.17%             99.17%
Branches                  97.95%             98.97%
Mutants, all              28 of 30           28 of 30
Mutants, control          19 of 20           20 of 20
Bench runs                12 of 12 pass      15 of 15 pass
========================  =================  ===================

Mutant 92 is now caught, by the run of seed 3::

    92,control,caught,partition_compare_tb.seed=3,...ped_filter.sv:231: '!data_word' stuck at 1
    in 'load && !data_word', in the logic of u_filter.word0_enable

Coverage that remains is the simulation model's same-address read on both SRAMs::

    sim/RM_IHPSG13_2P_256x32_c2_bm_bist.v:86  if (a_write && A_ADDR == B_ADDR) begin
    sim/RM_IHPSG13_2P_512x32_c2_bm_bist.v:86  if (a_write && A_ADDR == B_ADDR) begin

Both SRAM wrappers assert that a read never meets a write to the same word, so a bench that
reached this branch would fail. Sign-off notes that extra benches do not count at a release, where
the locked testbench alone gives 99.2% of lines and 97.9% of branches.

Survivors
---------

Two mutants of the "all" draw survive. Neither is answered by a design change.

* Mutant 2 forces ``prim_fifo``'s output gate open (``pop`` stuck at 1 in ``pop || bypass``), so
  ``prim_data`` reloads from the FIFO head while ``prim_valid`` is low. ``prim_valid`` and every
  primitive sent with it are unchanged, and the top's receivers take the data only with valid, so
  it is unobservable at the interface.
* Mutant 28 inverts the clock into ``hit_finder``'s stage gate, so the stage register loads on the
  falling edge before the rising one. Its inputs come from rising-edge flops and are already
  settled then, so the values loaded are the same in a simulation without delays. It would show
  only as a half-cycle path in timing, which the mutation check does not see.

A comparison of ``prim_data``, ``wave_data`` and ``hit_flags`` in every cycle, valid or not, was
also tried on the three seeds from zero contents and passed, so the respin holds these registers
exactly as release 1.1 does. It was not kept, since the run from random contents starts with
unloaded data registers that differ between the two copies.

Not checked
-----------

The top-level comparison (release 2.0's ``fraser_roi`` against release 1.1's) was not written.
The reference copy already holds release 1.1's top modules renamed. Scan mode (``scan_en`` high)
is not compared, because the clock gates' test enable then loads registers that release 1.1 only
loads on their enables.
