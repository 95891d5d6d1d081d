Design review
=============

The specification was reviewed before design work began, by working concrete cases through it
and recomputing its budgets. Each finding below held, and its fix is part of the specification.
S2-1 to S2-6 come from a second review, in which the fixed plan was worked through again. ECO-1 to
ECO-3 come from the review of the channel-mask ECO plan (release 1.1), in which the released
specification, interface and top RTL were worked through with the plan. LP-1 to LP-4 come from the
review of the low-power respin plan (release 2.0), which was read against the requirements and the
released specification, interface and RTL of the units it changes, with cases worked through it.
Each row names the run that covers it and that run's result.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Each mux side synchronized only ``clk_sel``, so neither waited for the other to stop. On a
       switch from B to A with ``clk_sel`` falling at 0 ns, clk_a edges at 1.00, 9.33 and 17.67 ns
       and clk_b edges at 1.95 and 12.37 ns, B's last pulse (12.37 to 17.58 ns) and A's edge at
       17.67 ns leave a 0.09 ns low pulse. About half of all B-to-A switches overlap.
     - high
     - Cross-coupled mux. Each side turns on only after the other side's on state, taken after its
       gate latch, has crossed two flops into its domain.
     - clock-switch testbench, ``clk_sel`` phase sweep in both directions (passes, shortest pulse 4.1667 ns)
   * - DR-02
     - A window ending at an even period E is issued once E is written, and its last read can land
       in the cycle that port A writes E+1 into the other half of the same word. The SRAM has no
       collision handling, and the kit's model returns clean old data, so no simulation showed it.
     - high
     - A read waits one cycle when its SRAM and address equal port A's. The SRAM simulation models
       drive X on a same-word access.
     - ``+test=collision`` and the wrapper's assertion (passes, reads deferred on a same-word write)
   * - DR-03
     - A 32-sample window dispatched in period s+63 passed the age test, then ``wave_ready`` fell for
       260 cycles and periods s+64 to s+67 overwrote samples s to s+3, which went out under a header
       that says s. A descriptor held for 65,536 periods also looked fresh after the count wrapped.
     - high
     - Retrieval judges each sample's age as it reads it and marks old samples lost. Queue entries
       carry a saturating age, and each window that a partition holds carries an expired bit
       (S2-6).
     - ``+test=age`` in sign-off's bench (run 017, passes), and ``+test=period_wrap`` and
       ``+test=held_wrap`` through a real wrap of the count (``scripts/run_period_wrap.sh``, landing
       checks, both pass)
   * - DR-04
     - A track that ends a hit on all 128 channels in one period gives 128 primitives against 64
       output cycles. With two primitives held per partition, 56 of 128 were lost.
     - high
     - A 16-entry primitive FIFO in each partition, bypassed when empty so the 8-cycle latency
       stays, with a drop counter.
     - ``+test=burst`` in sign-off's bench on RTL and both netlists (run 017, passes), and on the
       routed top with the routed partitions from reset and from ten more random starts
       (``scripts/gatesim_starts.sh``, run 017, pass). Run 007's one failing start came from a
       bench and a newer case file meeting in one run, not from the design (run 014)
   * - DR-05
     - With every boundary input registered, a sender could not know in time that a word was taken,
       so it sent every other cycle, 500 words per 1,000 cycles.
     - medium
     - Registered ready with a 4-entry receive buffer that drops ready while it holds two or more
       words.
     - ``+test=workload`` (1,000 words per 1,000 cycles against at least 990) and
       ``+test=random_ready`` (passes)
   * - DR-06
     - Coincidence counted a channel's own flags. A lone hit on channel 40 over periods 100 to 102
       found another flag at 100 and 102 and opened a window, so almost every noise hit would be
       read out.
     - medium
     - The other flag must be on another channel, 1 to R channels away, within the time radius.
     - ``+test=latency``, lone long hit and pairs across 31/32 and 95/96 (passes)
   * - DR-07
     - SRAM contents are undefined after reset. A pedestal needed up to 4,095 periods to settle, a
       window before the first written period read old contents, and gate-level runs with random
       memories could not match the model.
     - medium
     - The used filter words are cleared before the first sample, each pedestal is seeded from its
       channel's first sample, and windows are clipped to the first period after reset.
     - sign-off gate-level runs from random memories and all ones (run 017, pass at both
       levels), and the routed top with the routed partitions from ten more random starts (run
       017, pass)
   * - DR-08
     - If group 2's first ``adc_sof`` came one period late, coincidences across 63/64 and 95/96 were
       judged one period off and its windows read the wrong samples.
     - medium
     - One period count at the top. Each group's ``adc_sof`` is checked against it, and a group out
       of step is counted, reported and masked from the map.
     - ``+test=skew`` (passes)
   * - DR-09
     - With ``presetn`` falling just before the core edge that loads a configuration word, the
       shadow kept a mix of old and new bits. The mirror case is ``rst_n`` alone during a counter
       snapshot.
     - medium
     - The data that crosses sits in registers that no reset clears: a configuration transfer word,
       loaded only while the handshake is idle and never during ``presetn``, the core's shadows and
       its status hold registers. Only the request and acknowledge flops and the software-visible
       registers are reset, and the transfers repeat continuously. ``rst_n`` lasts at least 120 ns
       so the APB side finishes any snapshot copy before the core writes a new one.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both`` (pass)
   * - DR-10
     - Half of 8.333 ns is 4.1667 ns, so a 4.17 ns pulse threshold failed every ordinary clk_a
       phase. The sign-off testbench may not look inside the design, and no port carries the mux
       output.
     - medium
     - A clock-switch testbench of its own probes the mux output and checks both phases against half
       the applied clk_a period.
     - clock-switch testbench, run by make and CI (passes)
   * - DR-11
     - At depth 9 the time radius is (9 - 2) / 2 = 3, so the oldest column was never read, and an
       odd depth chosen to approach 79,000 cells would add logic to reach a size.
     - medium
     - Even depths only, 4 to 12.
     - first synthesis record, depth 12 chosen with the counts at 8 and 10 (run 001)
   * - DR-12
     - 2,900 flops as scan flops take 184,200 um², which left 6.6 um² for each other cell, less than
       a nand2. The 1,080 x 1,190 um outline would start at 55%, not 52%.
     - high
     - Utilization includes scan flops. The estimate is 346,000 um² of cells with the primitive FIFO,
       the outline 1,150 x 1,245 um and the die 4,730 x 1,577 um, until the first synthesis.
     - floorplan check in CI (52.0% at the start of placement in the first layout, 52.4% in the
       fixed outline after the expired bit, run 017)
   * - DR-13
     - Partition clock pins see the clock about 1.3 ns before the top's flops. At the top the ADC
       ports end at those pins while the stream ports end at top flops, and port registers must lie
       within 500 ps of their mean.
     - high
     - The top's configuration lists the partitions as registers clocked apart, because each pin
       leads its registers by the partition's tree, which its Liberty view carries.
     - top's sign-off clocks check in all three modes (run 017, 21 of 21 items pass; port
       registers within 0.5 ns of their mean)
   * - DR-14
     - The spacing rule was stated only for two lines both wider than 5 um. A 10 um strap 2 um from a
       4 um strap across the die passes that and fails the deck.
     - medium
     - The rule applies where either line is wider than 5 um.
     - own TopMetal2 spacing script, seen to fail on a planted pair (passes on the routed top)
   * - DR-15
     - 8.333 - 0.25 - 6.70 x 1.05 leaves 1.05 ns before the scan flop's 0.33 ns setup and the derate
       on the unshared clock path, so about 0.6 ns remain, not 0.9.
     - medium
     - Margin restated. The read-data flops sit within about 50 um of ``B_DOUT`` on the SRAM's own
       clock branch.
     - read path slack in func_a at slow: +0.82 ns at the first placement; after routing
       it is not reported apart, and the partition's worst setup slack there is +0.39 ns (run 017)
   * - DR-16
     - The cell bars are twice each level's estimate (32,000 and 30,000), and sign-off allows 1.5
       times that.
     - medium
     - Not changed. The bar is a ceiling, and synthesis settings alone move the count by half. The
       planned 79,000 is held by ``MAP_DEPTH``, and the counts are reported against the estimates.
     - first synthesis record (run 001)
   * - S2-1
     - A double toggle of ``clk_sel`` could turn both mux sides on. ``clk_sel`` rises and side A
       stops, and B's first flop captures a 1 at 0 ns. ``clk_sel`` falls at 1 ns and A's first flop
       also captures a 1 at 2 ns. Both sides come on, and the OR output is low only from 26.04 to
       27.00 ns, a 0.96 ns pulse.
     - high
     - ``clk_sel`` is registered on raw clk_a, and a new value is taken only when the previous switch
       has finished and both domains have seen the resulting on states.
     - clock-switch testbench, reversals 0.5 to 3 ns after each synchronizer edge (passes; the
       uncoupled and the second-review designs both fail it)
   * - S2-2
     - After a mode switch or a loss of step, windows returned old samples as good data. With the
       samples idle after period 100 and capture resuming at 120, slots 101 to 119 still held
       periods 37 to 55, and a window at 114 sent period 50's sample as 114.
     - high
     - One valid bit per buffered period in each partition, set only for a complete period in step.
       Retrieval marks samples of any other period lost.
     - ``+test=mode_switch`` and ``+test=skew``, windows across the gap (pass)
   * - S2-3
     - A two-entry receive buffer behind a registered ready loses a word on a stall. Ready seen in
       cycle n reaches the sender in n+1, its word arrives in n+2 and is counted in n+3, so three
       words are in flight when ready falls, and with the merger always taking words ready toggles
       every three cycles, 500 words per 1,000 cycles.
     - high
     - Already handled when the RTL was written: every boundary receiver holds four entries and
       drops ready once it holds two, and the waveform receivers at the top hold eight, so that a
       stall never overruns and a window streams without bubbles. An assertion in each receiver
       fails on an overrun.
     - ``+test=workload`` (1,000 words per 1,000 cycles) and ``+test=random_ready`` with two seeds,
       checked word for word (run 017, pass)
   * - S2-4
     - Nothing aligned the top's period count to ``adc_sof``. If all four groups' ``adc_sof`` rose
       together at count phase 23, every group stayed out of step and no window was ever issued.
       Following group 0 alone masks the three good groups when group 0 slips.
     - high
     - Already handled when the RTL was written: each partition returns a registered ``stat_sof``.
       The timer locks to the first one after reset or after it unlocks, and unlocks after two
       whole periods with no ``adc_sof`` at phase 0 from any group. Once locked, a group that
       slips is reported and masked alone, since the others still meet the count.
     - ``+test=skew`` (one group out of step, the rest unmasked) and ``+test=mode_switch``
       (capture resumes after each switch), run 017, pass. The clock-switch testbench shows
       capture resumed within 29 cycles (landing checks)
   * - S2-5
     - After a reset of one domain the APB registers and the core's configuration disagreed. A
       threshold of 200 written before ``rst_n`` alone stayed readable as 200 while the core went
       back to its default, and nothing sent it again.
     - medium
     - Already handled when the RTL was written: the configuration transfer repeats
       continuously, so the core takes every register again within one round trip (10 pclk
       periods, 400 ns) of either reset. After ``rst_n`` that is shorter than the 64-cycle memory
       clear, so the first sample is filtered with the programmed configuration.
     - ``+test=reset_core``, ``+test=reset_apb`` and ``+test=reset_both``, from random start
       states (run 017, pass)
   * - S2-6
     - A window stalled inside retrieval looked fresh again when the 16-bit period count wrapped.
       With start period 100, 32 periods long, dispatched and then held by ``wave_ready`` for
       65,576 periods, retrieval compared period 120 with 140, found an age of 20 and sent a later
       period's sample as good.
     - high
     - Fixed after RTL freeze: each window held in a partition, in its descriptor buffer or being
       read, carries an expired bit that is set once its last period is 64 or more periods old,
       and every sample of an expired window goes out lost.
     - ``+test=held_wrap`` (``scripts/run_period_wrap.sh``, landing checks, passes; the design
       without the expired bit fails it with 270 errors)
   * - ECO-1
     - The mask adds 128 flops to each of three clock groups (APB registers, transfer word, core
       shadows) that hold 49 sinks each in release 1.0. The kit's fanout limit of 8 binds the
       clock tree, and the leaf nets behind those gates have about 7 free sinks in all, so hanging
       the new flops on them gives about 25 loads a net and fails the electrical check.
     - high
     - The ECO builds leaf buffers of its own for each group, 8 flops each, under two mid
       buffers on the net two levels above an old twin's leaf, so that old and new sinks see as
       many stages.
     - ECO sign-off ``clocks`` and ``electrical`` (run 019, pass); own insertion and skew, and
       the clock-pin slew (run 019 and the README)
   * - ECO-2
     - With R = 1, T = 1, channel 40 firing every period and channel 41 only in period 1001, a
       mask of 40 that reaches the core between the strobes of 1000 and 1001 still leaves 40's
       stored flag of 1000 in the map, so 40 opens a window (start 996, E = 1005) and makes 41
       coincident. The plan claimed neither could happen.
     - high
     - The rule is stated by period: the flag of period p is stored as 0 when the mask is in the
       core at the strobe of p+1, and older flags count for up to T rounds for their own windows
       and 2T rounds as a neighbour.
     - ``+test=mask_track`` of the ECO's bench against the model, windows checked period by
       period (run 019, pass)
   * - ECO-3
     - With ``prim_ready`` low and 32 hits ending in one period, a masked channel's primitive can
       be dropped at the unchanged partition's full FIFO before the merger sees it, and the
       partition counts it, which the plan's rule (masked primitives never counted) did not allow.
     - medium
     - Only the merger's discard goes uncounted; a drop at the partition's FIFO is counted as
       before.
     - ``+test=mask_burst`` of the ECO's bench, PRIM_DROP and the order of the unmasked
       primitives against the model (run 019, pass)
   * - LP-1
     - A receiver entry gated on valid and ready loses words in flight. A primitive receiver with
       its output stalled takes w0 and w1 and drops ready after the second edge, but the partition's
       registered copy of ready is still high, so w2 and w3 arrive with ready low. Gated on ready,
       entries 2 and 3 keep their old words while the write pointer moves on, and after the stall
       the merger sends words written four loads earlier. A waveform receiver (8 entries, ready low
       from 6 words held) loses entries 6 and 7 the same way, in the workload run itself.
     - high
     - Each entry's gate opens on the receiver's own write term, ``in_valid`` with the write pointer
       on that entry, and ready never enters it. The partition's descriptor slots open on
       ``desc_valid`` alone for the same reason.
     - ``+test=burst``, ``+test=random_ready`` and ``+test=workload`` of the locked bench on the
       respin's RTL and final netlists in sign-off (runs 022 and 025); ``scripts/lp1_variant.sh``, whose copy
       gated on valid and ready fails six of twelve runs (workload, burst, random_ready seed 1, age,
       collision, mode_switch)
   * - LP-2
     - The plan's SRAM item, to keep only the 256x32 accesses that a sample needs, saved nothing.
       Its wrapper already enables each port only for its access, and each sample needs both reads
       and both writes. Read literally, the item also dropped the 64 clear writes after ``rst_n``,
       and after ``rst_n`` alone in mid-traffic each channel's first sample would then be
       subtracted from a stale pedestal.
     - high
     - The SRAMs keep their enables, the clear writes included. The filter's registers are gated
       instead, its 194 stage flops to the sample rate, and the goals are set from the groups that
       can be gated: at most 15.0 mW a partition and 80 mW for the block.
     - ``+test=reset_core`` of the locked bench, and the partition's power goal in its sign-off
       (runs 022 and 025)
   * - LP-3
     - The plan's table of the top's power named the clock buffers, the map's window rings and the
       merger's receivers, but left out the merger's output stages, the map's other state, the
       queue, the counters and the combinational logic. Its rows fell short of the top's own power,
       so the cut needed at the top looked smaller than it is.
     - medium
     - The table gives those groups a row, and the top's own logic has a budget of at most 20 mW,
       against 35.8 mW in release 1.1 (run 019).
     - power per unit and cell group, before and after, from sign-off's per-instance power (runs
       022 and 025, ``scripts/power_groups.py``)
   * - LP-4
     - The plan allowed a stronger clock gate where a gate stops a large subtree, but the kit has
       only ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``, both of drive 1. A gate moved toward the root
       would drive a long net alone, as the transfer word's gate of release 1.1 does, with a
       0.910 ns slew at its mid buffers' inputs (run 019).
     - medium
     - Each gate drives one buffer beside it, which drives the gate's subtree: the builder's own
       buffer where it stands alone on the gate's output (at the top moved beside the gate when
       it lies more than 20 um away), else an ``sg13g2_buf_4``; that stage is counted in the
       insertion and skew budgets.
     - own clock-tree check (``make own-checks-lp``) on both new levels: insertion, skew and the
       worst clock-network slew at slow, limit 0.4 ns. Run 022 passed at the partition and failed
       at the top, which was built without its clock-tree settings (0.462 ns behind a gate whose
       builder's buffer lay far away); in run 024 a new buffer beside each such gate added a stage
       after the tree was balanced, and skew (0.733 ns) and one leaf's slew (0.453 ns) failed.
       Run 025, with the builder's buffer moved beside its gate and the buffers above the leaves
       stepped up where their slew is over the aim, passes at both levels: top skew 0.470 ns,
       worst slew 0.352 ns (inside the partitions), partition skew 0.393 ns. Closed.
