015 The expired bit, and the top closed again around the changed partition
============================================================================

The review after run 013 asked for one RTL change after freeze: a window that has left the
descriptor queue and is then held by ``wave_ready`` for 65,536 periods or more passed the age rule
again, and its samples went out marked good while the slots held a later period's data. This run
made that change and closed both levels around it. Its trial sign-off runs were made on the build
folder of the working checkout; run 017 is the clean build that signs off.

The held-wrap run and the fix
-----------------------------

``+test=held_wrap`` (``scripts/run_period_wrap.sh``) holds ``wave_ready`` low from the lock for
65,516 quiet periods across the wrap, with sixteen windows out of the queue, four in each
partition (one being read, three in its descriptor buffer, all sixteen headers in the merger's
order FIFO). At the release their periods look 14 to 49 periods old on the 16-bit count. On the RTL
of run 013 it fails::

    ERROR t=34987382100 cycle=4198150: channel 4 period 36: sample 523, driven 822
    ERROR t=34987382100 cycle=4198150: channel 4 period 37: sample 520, driven 519
    held windows: 368 good and 0 lost halves, 352 halves read after the release
    BENCH FAIL 270 errors

Each partition now keeps an expired bit with every window it holds, in a descriptor buffer that
replaces the common stream receiver in retrieval and in the window being read. The bit is set once
the window's last period is 64 or more periods old and turns every later sample of the window lost.
Since a window reaches its partition with its last period at most 63 periods old, the bit changes
nothing for a hold shorter than 65,536 periods. With it the run passes (98 halves read ahead before
the stall good, 270 held halves lost, the eight windows after the wrap good), and so do
``+test=period_wrap``, the twelve bench runs of sign-off on RTL and both netlists, and the clock-switch
testbenches. A copy of the RTL that marks every sample lost fails the new run with 97 errors, so
it cannot pass by losing everything. The partition grew from 12,171 to 12,662 cells; its starting
utilization in the fixed outline went from 52.0% to 52.4%.

What the changed partition did to the top
-----------------------------------------

The first rebuild gave a partition whose pins ``place_pins`` had moved along its north edge
(224 of 250), and a top whose route stage failed with congestion::

    [WARNING GRT-1285] 366 nets must cross the edge of the area from (0.0, 0.0) to (4737.6, 1252.8) um, ...
    [ERROR GRT-0116] Global routing finished with congestion.
    Error: route.tcl, 4 GRT-0116

make went on regardless: the stage recipe ran the time stamp after the tool in one shell line, so
the tool's failure was lost, and the ECO and finish stages then read the old ``route.def`` of run
013, giving a final layout identical to run 013's. The recipe now removes a stage's old database
before it runs, stops on the tool's failure or on a missing database, and drops the stage's
signature so that make runs it again. Seen on the same failing route: make stopped with status 2
and no later stage ran. The logs of run 013's clean build show no stage error, so its layout was
not affected.

The top was then closed in four steps, each judged at global route or by a trial sign-off of slack,
clocks and electrical rules:

1. The partition's pins are held at run 013's positions (``flow/roi_partition/pins.tcl``, written
   by ``scripts/partition_pins.py`` from run 013's floorplan), so that a change inside the partition
   leaves the top's view of its boundary alone. Global route still overflowed.
2. The congestion report put 985 of 1,050 overflowing edges on vertical tracks in the 30 um
   channels between the partitions, on nets of the merger's receivers that the placer had put there.
   Placement blockages now keep cells out of the channels and the margins beside the partition row.
   The top then routed clean, with setup -0.013 ns on one ADC input and the fanout rule broken on
   ``clk_tap3_buffer`` (14 loads, 8 allowed).
3. The tree builder keeps the kit's fanout limit on its upper levels only when the design states
   it. ``set_max_fanout 8`` before the trees fixed the tap.
4. The ADC paths ran from each port to a buffer 200 um east of it and back: ``cut_rows`` had removed
   the south strip's rows below the partitions, so the 56 port buffers and their hold cells sat in
   the strip's stubs under the channels, with 1.07 to 1.22 ns in a ``sg13g2_buf_1``. The strip's two
   rows clear of the halo are now laid again below each partition.

Finally the ECO's hold floor was raised from 0.05 ns to the 0.1 ns margin. An APB input left at
0.057 ns by our extraction had gone unrepaired and read +0.076 ns at sign-off, 0.069 ns below run
013's +0.145 ns.

=====================================  ==========  =========  ==========  ===========  ==========
Trial sign-off, top                    Run 013     Steps 1-3  Step 4      Hold floor   Limit
=====================================  ==========  =========  ==========  ===========  ==========
Setup, func_a slow (ns)                +0.162      -0.013     +0.513      +0.513       >= 0
Hold, fast (ns)                        +0.145      n/a        +0.076      +0.135       >= 0
Fanout over 8                          0           1 pin      0           0            0
Setup, own extraction, slow (ns)       +0.433      +0.204     +0.824      +0.823
=====================================  ==========  =========  ==========  ===========  ==========

The partition's trial sign-off gave setup +0.393 ns and hold +0.071 ns (run 013: +0.404 and
+0.080), and its whole run passed every check but ``record``, which compares with run 013's
recorded figures (12,659 synthesized cells against 12,171). The top's whole run on the same build
passed 29 checks and failed ``levels`` (the partition's report said FAIL, for its record) and
``record`` (setup and wire length moved from run 013's). Both are renewed by a recording run.

Our own measures on the same build: core insertion 3.659 / 2.396 / 1.640 ns at slow / typical /
fast (limit 5.1), skew 0.443 ns (limit 0.7), and all 20 scan chains shift unchanged, with 1,036
flops in each partition chain and 2,476, 2,477, 2,476 and 252 in the top's.
