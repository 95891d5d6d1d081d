fraser-roi specification
========================

fraser-roi is the digital back end of a 128-channel liquid-argon TPC readout chip. It filters
every ADC sample, finds hits, sends a trigger primitive for each hit, keeps the last 64
samples of every channel in SRAM, and reads back the windows around hits that have neighbours
in nearby channels and samples. It is built in IHP SG13G2 at 120 MHz, closed in two
sample-rate modes and in scan shift.

The design has two levels. The partition ``roi_partition`` handles one 32-channel ADC group.
It is hardened once and placed four times (``u_part0`` to ``u_part3``, west to east). The top
``fraser_roi`` holds the coincidence map, the descriptor queue, the readout merger, the APB
registers, the period timer and the clock control. Ports, registers and formats are given in
*fraser-roi interface*.

This specification covers release 1.1. Release 1.1 adds a channel mask to the signed-off release
1.0, as a functional ECO on the routed top. Four APB registers, CHANNEL_MASK0 to CHANNEL_MASK3, hold
one bit per channel. A masked channel's hit flags are stored in the coincidence map as 0 and its
primitives are discarded as they enter the readout merger. The partitions are unchanged, and so are
the ports of both levels and the top's pins, outline and placement of release 1.0. Release 1.0 has
no mask. With no channel masked, release 1.1 handles flags and primitives as release 1.0 does.

The specification also covers release 2.0, a low-power respin of both levels of release 1.1
(``roi_partition_lp`` and ``fraser_roi_lp``). Every output of release 2.0 is cycle for cycle that
of release 1.1 for every input sequence, resets included. The respin clocks most registers only in
the cycles in which they load, keeps the map's window state in addressed entries instead of
shifting rings, and sizes the clock trees to their load. Ports, pin order, outlines, floorplans,
SRAM placement and power grids are those of the released levels. Where release 2.0 differs, the
sections below say so, and `Clock gating in release 2.0`_ gives the gates.

Release 2.1 (``roi_partition_r21`` and ``fraser_roi_r21``) is release 2.0 with its function
repaired where it broke the rules below: windows keep their periods across a change of COINC and
across a relock, every stored period is judged once for every channel across a relock, the lock
period is never complete, the map's rounds start in the cycle after their strobe, only the sample
of an order error is refused, and the first snapshot after ``presetn`` sets the IRQ_STATUS bits of
non-zero counters. Its partition also has Metal5 straps over its logic, and
its scan shift mode times ``scan_en``. The rules in this specification are those of release 2.1.
Releases 1.0 to 2.0 keep the behaviour that they were signed off with.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 20 20 48

   * - Clock
     - Period
     - Source
     - Use
   * - clk_a
     - 8.333 ns (120 MHz)
     - west pad
     - core clock in mode A, mux control in every mode
   * - clk_b
     - 10.416 ns (96 MHz)
     - west pad
     - core clock in mode B, mux control in every mode
   * - pclk
     - 40 ns (25 MHz)
     - west pad
     - APB3 registers
   * - scan_clk
     - 40 ns (25 MHz)
     - west pad
     - scan shift of every scan flop

A sample period is 64 core cycles in both modes, which gives 1.875 MS/s on clk_a and 1.5 MS/s
on clk_b. The logic is therefore cycle for cycle the same in both modes, and only the clock
period changes.


Data flow
---------

Each ADC group delivers one 12-bit sample every two cycles, channels 0 to 31 in order, with
``adc_sof`` marking channel 0. The four groups are sampled together, so their ``adc_sof``
inputs rise in the same cycle. The top keeps the one period count of the chip and sends it to
the partitions, and each partition checks its own ``adc_sof`` against it.

Inside a partition each sample goes two ways. The raw sample is written into the circular
sample buffer, and it also goes through the pedestal filter and the hit finder. The hit finder
sends a 64-bit primitive when a hit ends, and once a period it sends one hit flag per channel
to the top.

At the top the coincidence map collects the flags of all 128 channels over the last
``MAP_DEPTH`` periods. A flag that has a flag on another channel nearby, in channel and in
time, is coincident. Runs of coincident flags on one channel become a window, which the map
turns into a descriptor {channel, start period, length}. The descriptor queue dispatches the
descriptors in order to the partition that owns the channel. That partition's retrieval engine
reads the window from its sample buffer, and the readout merger sends it out as a header word
followed by the data words.

As an example, take a muon track that crosses channels 40 and 41 of group 1 in period 1000,
with threshold 64 and the default filter. Both channels go over threshold in period 1000 and
drop below it in period 1003. The two below-threshold samples of period 1003 end the hits, and
their primitives appear on ``prim_data`` 8 cycles after each of those samples is captured. The
flags of 1000 to 1002 are coincident with each other at channel radius 1. With PRE = 4 and
POST = 4 both channels get a window that starts at period 996 and ends at 1007, six data words
each.

A channel can be masked. Its partition still filters its samples, finds its hits and buffers its
samples, since the partitions do not see the mask. The top stores its flags in the coincidence map
as 0, so that it stops opening windows and stops making its neighbours coincident, and it discards
its primitives as they enter the readout merger. Its samples go out only inside a window of its own,
which can still be formed from flags stored before the mask reached the core.


Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - adc_capture
     - Input registers, channel counter, check of ``adc_sof`` against the top's period count
   * - ped_filter
     - Frugal-median pedestal, subtraction and three-tap FIR, with its state in a 256x32 SRAM
   * - hit_finder
     - Per-channel hit state in flops, primitives into a 16-entry FIFO, hit flags to the top
   * - sample_buffer
     - Two 512x32 SRAMs holding 64 periods of every channel, with one valid bit per period
   * - retrieval
     - Reads windows back word by word and marks samples that are no longer good as lost

**Capture.** The ADC inputs are registered, and the edge that registers a sample is called its
capture edge. A valid in the cycle right after a captured valid is ignored, since a group
delivers at most one sample every two cycles. The channel counter goes to 0 on ``adc_sof`` and
otherwise counts up, wrapping from 31 to 0. A sample takes the period and phase that the
partition's registered copy of the top's counters shows at its capture edge.

A period W is complete when a sample with ``adc_sof`` is captured at phase 0 of W, exactly 32
valid samples are captured in phases 0 to 63, and no other ``adc_sof`` arrives in W. The count of
W starts in the first cycle that shows W, which is phase 4 for the lock period. At phase 63
the partition sets ``stat_in_step`` to whether W was complete, and ``stat_step_lost`` pulses when
it falls. The flags of an incomplete period are sent as zeros, so an out-of-step group drops out
of the map until it is back in step.

**Filter.** The 256x32 SRAM holds two words per channel, the pedestal with a seeded bit and the
previous filter input x1 in one, and the input before that, x2, in the other. For a sample s of
channel c the filter forms x = s - ped and moves the pedestal one count toward s. The output is
y = (c0 x + c1 x1 + c2 x2) >>> 6 with signed 8-bit coefficients. The sum of three products
of at most 4,095 x 128 fits 22 bits, so y fits 16 bits and needs no saturation. The default c0 = 64
gives y = x. The first sample of a channel after reset seeds its pedestal, so x = 0 for that
sample.

Because the channel order is fixed, the state of channel c+1 is read while c is processed and
written back after. The prefetched state carries its channel number. A sample whose channel does
not match (an early ``adc_sof``) is written to the buffer but not filtered, its state is left
alone, and ``stat_order_err`` pulses. Only that sample is refused. Its channel is 0, and channel
1 follows two cycles later, too soon for a read of the SRAM, so the filter keeps a copy of channel
1's state in flops, written with its SRAM words, and reads ahead from channel 2. The copy is read
only after a channel 1 sample since the last reset has written it, so its reset values are never
read. Its two words have a clock gate each, so release 2.1's partition has two gates more than
release 2.0's.

**Hit finder.** A sample is over threshold when y is greater than the threshold. A channel in a
hit keeps its start period, time over threshold, peak and sum in flops. The first sample below
threshold ends the hit and produces a primitive. The primitives go into a 16-entry FIFO that is
bypassed when empty, and a primitive that finds the FIFO full is dropped and counted. A primitive
that arrives in the cycle in which the head leaves a full FIFO is kept.

The FIFO depth follows from the worst period. A track that ends a hit on all 128 channels in one
period produces 32 primitives per partition at one every two cycles, while the round robin at the
top serves each partition once every four cycles. A partition's backlog therefore grows by
1/2 - 1/4 = 1/4 primitive a cycle for 64 cycles, which is 16 primitives. The top's 4-entry
receive buffer and the output flop add margin on top of the 16 entries.

**Sample buffer.** A 32-bit word holds two samples of one channel, the even period in bits
[15:0] and the odd period in bits [31:16], written half by half through the bit mask. SRAM k
holds channels 16k to 16k+15 at address {channel[3:0], period[5:1]}, so 16 channels x 32 words
fill its 512 words and 64 periods of every channel are kept. Every captured sample is written,
also when its group is out of step.

Next to the SRAMs, ``slot_valid`` holds one bit per buffered period. The bit of period W
(index W mod 64) is cleared at phase 0 of W and set at phase 63 only if W was complete. The lock
period starts at phase 4, so its bit is not cleared at its start, but it is never complete, and
the bit is written 0 at its phase 63. A period that was not captured in step, because the samples
were idle, the group lost step or the clock was being switched, therefore never looks valid, even
though its slot still holds a sample of some older period.

**Retrieval.** Windows are taken one at a time in order. A window of n words starting at even
period s reads word i (0 to n-1) at address {channel[3:0], (s[5:1] + i) mod 32}, one read a
cycle. The read data is registered straight at the SRAM outputs, then formatted, then sent. The
engine issues a read only when the word has room downstream, so it never overruns.

Each sample's age is judged in the cycle its read is issued. With W the current period and q the
sample's period, d = (W - q) mod 65536, and the sample is good when 1 <= d <= 63 and
``slot_valid[q mod 64]`` is set. Any other sample is sent as lost. For example, if the samples
were idle after period 100 and capture resumes at 120, slot 114 mod 64 = 50 still holds period
50's sample, but its valid bit was cleared at the start of period 114. A window that covers 114
therefore sends that sample marked lost.

The modulo alone would let a window judge its samples fresh again after the period count has
wrapped, so the partition also keeps an expired bit with every window it holds, in its descriptor
buffer and while the window is being read. The bit is set in the first cycle in which the window's
last period L (the odd period of its last word) has (W - L) mod 65536 >= 64, and every sample read
from an expired window is sent as lost. A window reaches a partition with L at most 63 periods old,
since the queue drops older heads, so the bit changes nothing for a window held less than 65,536
periods. It only keeps a window that a stalled ``wave_ready`` holds across a wrap from coming out
as good data.

If port A writes the same SRAM and address in the cycle a read would be issued, the read waits
one cycle. The SRAM has no collision handling, and a same-word access returns undefined data.

**Release 2.0.** The partition units keep their function and their registers, and only the way the
registers are clocked changes. In release 1.1 most of them sit on the free-running clock and hold
their value through a load enable. Release 2.0 puts them behind clock gates whose enable is that
load enable, so they see a clock edge only when they take a new value. The filter's three pipeline
stages (194 flops) take a sample at most every second cycle, for example, and ``slot_valid`` is
clocked twice a period (at phases 0 and 63) instead of 64 times. The SRAMs are accessed exactly as
in release 1.1. `Clock gating in release 2.0`_ lists the gates.


Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - period_timer
     - Phase (6 bits) and period (16 bits) counters, locked to the first ``adc_sof``
   * - coinc_map
     - Hit flags of all 128 channels over ``MAP_DEPTH`` periods, masked channels' flags stored as 0,
       coincidence test, window forming
   * - desc_queue
     - 32-entry descriptor FIFO with a saturating age per entry, dispatch to the partitions
   * - readout_merger
     - Round-robin primitive merge with masked channels' primitives discarded at entry, and in-order
       window readout
   * - apb_regs
     - APB3 registers on pclk, the channel mask among them, configuration and status transfers to
       and from the core
   * - clk_ctrl
     - Glitch-free clk_a/clk_b mux, scan clock muxes, reset synchronizers

**Period timer.** The timer runs one cycle ahead of the partitions, so that a partition's
registered copy equals the phase and period of the sample it captures at the same edge. After
reset the timer is unlocked. The first ``stat_sof`` from any partition aligns the phase so that
the sample's capture phase was 0, starts a new period and locks the timer. The new count reaches
the partitions at the third edge after the capture edge of the locking sample, so that sample and
the next keep the free-running count, and the lock period, which lacks channels 0 and 1, is never
complete. Once locked, the
phase runs freely. After two whole periods in which no partition reports a sample with
``adc_sof`` at phase 0, the timer unlocks and waits for the next one. The new period's count is
one above the count that the timer shows in the cycle before it realigns. The period count wraps
at 65536.

**Coincidence map.** The flags of period p arrive with the partitions' ``hit_strobe`` at phase
16 of period p+1 and become the newest of ``MAP_DEPTH`` - 1 stored columns. The column being
filled is the partitions' own flag registers, so ``MAP_DEPTH`` counts it. The map then judges column p - T
for all channels, channels k and k+64 in cycle k after the strobe. Flag (c, j) is coincident when
some flag (c', j') in the map has 1 <= \|c - c'\| <= R and \|j' - j\| <= T. Boundaries between
partitions are not special, so channels 31 and 32 are neighbours. A flag on the same channel
never counts, so a lone hit on one channel, however long, opens no window.

A new COINC value takes effect at a round start within one period of reaching the core, POST
possibly from the middle of a round. A round keeps one value of R, T and PRE, and open windows keep
their periods across a change. The rounds that catch up a period at a relock (see the window
state below) keep the values of the round before them, so a value that reaches the core then takes
effect one or two rounds later.

R ranges from 0 to 3, with R = 0 turning windows off. T ranges from 0 to 7 and is clamped to
(``MAP_DEPTH`` - 2) / 2, so that every flag the test needs is still in the map and every stored
column is read at the largest T. At a depth of 8 the clamp is 3, and the map reads columns p - 6
to p.

Each channel keeps one window state. A coincident flag in period j opens a window, or extends an
open one. The new window starts at j - PRE rounded down to even, but never before F, the lock
period after reset rounded up to even. A window therefore never starts on a
period that was not written after reset. When the lock period is 7, F is 8, and so is the start of
every window that PRE would otherwise take below 8.

The end of a window is E = (last coincident period + POST) | 1, so a window is always a whole number
of words. The window closes when the judged period j reaches E, or when it is full at 32 periods
(j = start + 31), and covers the periods from its start to the smaller of E and start + 31. Because
j never runs ahead of the newest stored column, the last sample of a window has always been written
when the window is issued, also at T = 0. A window that closed full while E lay further on is
followed by a new one from start + 32 with the same last coincident period, so a long run of
coincident flags gives back-to-back windows of 32 periods.

Closing pushes a descriptor, and two descriptors can be pushed in one cycle.

As an example, take T = 0, PRE = 2, POST = 4 and coincident flags on two neighbouring channels in
period 20 alone. The window starts at 18 and has E = 25. It is issued after period 25 is judged, in
the round that follows the strobe of period 26, and covers 18 to 25 in four data words.

**Window state.** A round loads the coincidence bits of all 128 channels of the judged column into
a register in the cycle after the strobe, and then judges one pair of channels a cycle for 64
cycles. Lane 0 takes channels 0 to 63 and lane 1 channels 64 to 127, so cycle k of the round judges
channels k and k+64. Each lane keeps the window states of its 64 channels, each an open bit and the
start and the last coincident period as the low 7 bits of their period numbers. The judge compares
them with the judged period as signed differences. Between two judgements of one entry the judged
period can move by -4 to +6 periods (a change of T), so an open window's start lies within 37
periods below and 6 above the judged period, and 7 bits place it. The window closes once the judged period is at or past its end, so a judged period
that jumps over the end still closes it. In release 2.0 the states are 5-bit offsets from the next
period to be judged, advanced by one every round.

A round starts in the cycle after every strobe. The judged period, R, T and PRE are taken together
at the round start. A relock can take one round from the judge, in one of two ways. A realign
after phase 16 brings the strobe of the realigned count about 12 cycles after the realign, while
the last round still runs, and the new round cuts that round short. A realign before phase 16
leaves its period without a strobe. Two cycles after each step of the count, a period whose strobe
has not come gets a column of zeros in the map, since such a period is never complete, and the
coincidence bits of the column that its round would judge are loaded then, while the last round
still runs. In both cases the next round judges each entry that the earlier round has not reached
twice, first against the earlier round's period and coincidence bits and then against its own, so
every stored period is judged once for every channel under its own period number. That round keeps
the R, T and PRE of the earlier one, so its two periods follow each other.

A realign in the first three cycles of a period does both. Its period has no strobe, and the strobe
of the realigned count comes before the last round has judged entries 61 to 63, so those entries
miss two periods. The next round judges them for the cut round's period and then the skipped
strobe's, and every other entry for the skipped strobe's period and then its own. The round after
it judges entries 61 to 63 for the previous round's period and then its own, again with the values
of R, T and PRE kept.

For example, with T = 4 the strobe at phase 16 of period 20 starts the round that judges period 15.
If the timer realigns at phase 39, the strobe of the realigned period 21 starts the next round after
entry 35 of the first, and that round judges entries 36 to 63 for period 15 and then for period 16,
and entries 0 to 35 for period 16 alone.

Windows close only on odd periods, so at most one of an entry's two judgements in a round closes a
window. Only after a change of T at the start of the round that a relock cuts short can the first
close one on an even period. A window that the second would then close stays open until its next
judgement, one round later, and closes there with the same start and end unless a coincident flag
of that period extends it.

In release 1.1 each lane's coincidence bits and window states are 64-entry rings that shift once in
every cycle of a round. The judge reads the head, and the new state enters at the tail, so after 64
shifts every state is back in its place. In release 2.0 the window states are addressed entries and
the coincidence bits stay where they were loaded. A 6-bit index register counts the cycles of the
round. In cycle k a 64-to-1 select on the index reads coincidence bit k and window entry k of each
lane, the judge forms the new state, and the edge at the end of the cycle writes it back into
entry k. For example, channel 70 is entry 6 of lane 1. It is read and written in cycle 6 of every
round, together with entry 6 of lane 0 (channel 6), and the other 63 entries of both lanes keep
their values with their clocks stopped. Entry k of both lanes sits behind one clock gate that opens
only in cycle k, so each entry is clocked once a round instead of 64 times. The judge sees in each
cycle the state that the ring would have brought to its head, so the windows do not change.

The coincidence bits are still loaded at the round start, not taken from the map as each channel
is judged. They are kept in two banks, and each load writes the bank that the running round does
not read. Strobes come 64 cycles apart and a round starts the cycle after its strobe, so the next
strobe shifts the map at the end of the cycle that judges entry 62, and entry 63 would otherwise be
judged against the next column.

**Mask in the map.** In release 1.1 the mask acts on the flags as they are stored, not as they are
judged. The flag of channel c in period p is stored as 0 when c is masked in the core at the
``hit_strobe`` of period p+1, the strobe that shifts period p's flags into the map. The mask in the
core is the one that the last configuration transfer carried, and no channel is masked until the
first transfer after ``rst_n`` has completed. Flags stored before keep their values and are judged
by the rules above, and so is a window that is already open on c.

Say c is masked from the strobe that stores period p on, and count rounds from the one that follows
that strobe, which judges period p - T. The flags of c in periods p - T to p - 1, stored before the
mask, are judged in the first T rounds, so for up to T more rounds c can still open or extend a
window of its own. A neighbour's flag in period j still meets c's stored flags while j - T <= p - 1,
and the last such period, p - 1 + T, is judged in round 2T, so for up to 2T rounds c's old flags can
still make a neighbour coincident. From then on c opens no window and is nobody's neighbour, until
its bit is cleared. Clearing a bit works the same way in reverse. The flags of c are stored again
from the next strobe on, but the flags stored as 0 stay 0, so for up to T rounds c still opens or
extends no window, and for up to 2T rounds its neighbours still miss those flags, though they may
meet its new ones. Descriptors already queued, dispatched or being read are not affected by a mask
change.

As an example, take R = 1, T = 1, PRE = 4 and POST = 4, with channel 40 over threshold in every
period and channel 41 in period 1001 alone. The mask of 40 reaches the core after the strobe that
stores period 1000 and before the one that stores 1001. Channel 40's flag of 1000 is stored and its
flags from 1001 on are stored as 0. When period 1000 is judged, 40's stored flag meets 41's flag of
1001, so it opens a window for the masked channel 40 that starts at 996 and ends at 1005. When 1001
is judged, 41's flag meets 40's stored flag of 1000, so 41 is coincident too.

**Descriptor queue.** The queue holds 32 entries and takes up to two pushes a cycle, channel k
before k+64. Each entry carries an age, set at push to the current period minus its start and
increased once a period, saturating at 127, so an old entry never looks fresh when the period
count wraps. A head whose age has reached 64 has lost its first sample and is dropped and
counted. Otherwise it is dispatched to the owning partition and its header fields go into the
merger's 16-entry order FIFO. Dispatch waits while that FIFO is full.

**Readout merger.** The primitive side takes one primitive a cycle from the partitions that have
one, round robin, and adds the group number. The waveform side takes the window at the head of
the order FIFO, sends its header and then that partition's data words up to ``wave_last``, and
moves straight to the next window. With data waiting, it sends one word every cycle.

In release 1.1 the primitive side discards a masked channel's primitive as it enters. The decision
is made in the cycle in which the partition presents the primitive at the top's boundary receiver,
by the mask that is in the core in that cycle, with the channel taken as 32g plus the local channel
in bits [61:57] of the partition's primitive. The receiver writes the word into its free slot but
does not count it, so the next word overwrites it. The primitive therefore takes no round-robin
turn, is not sent, is not counted in PRIM_DROP and does not pull the receiver's ready low, and the
other primitives leave in the order they would have had if it had not arrived. The partition does
not see the mask, so a masked channel's primitive still goes through the partition's FIFO, and one
that the partition drops at its full FIFO is counted in PRIM_DROP as in release 1.0, masked or not.
The decision adds no register stage, so unmasked channels keep their throughput and their primitive
latency of 8 cycles. The waveform side is unchanged: a masked channel's samples are still buffered,
and they go out only inside a window of its own.

**Receivers in release 2.0.** Each partition stream ends at the top in a boundary receiver of four
entries (primitives) or eight (waveform words), with a write pointer, a read pointer and a count
(*fraser-roi interface*, Boundary streams). In release 1.1 the entries sit on the free-running
clock and are written through a load enable. In release 2.0 each entry has a clock gate of its own,
opened by the receiver's write term, ``in_valid`` with the write pointer on that entry, so an entry
is clocked only when a word is written into it. A masked primitive still opens the gate and is
written into the free entry, where the next word overwrites it. Ready is not part of the enable,
for the reason given in `Clock gating in release 2.0`_.

The primitive side's output stage, the ``prim_data`` register with its one-word skid, is gated too.
The word register is clocked when it loads from the skid or from the merger, and the skid whenever
the stage takes a word from the merger. The waveform side's output stage stays on the free-running
clock, because in the workload it loads a word in nearly every cycle.

**APB registers.** The registers live on pclk. Configuration crosses into the core by a
four-phase request and acknowledge into shadow registers, and status and counters cross back the
same way. Both transfers repeat continuously, so the core's configuration and the APB side's
status lag the other side by at most one round trip. The shadows and the status hold registers
have no reset. Only the request and acknowledge flops, and the registers that APB software sees,
are reset. Until the first configuration transfer after ``rst_n`` completes, the core uses the
reset defaults.

The channel mask is configuration like THRESHOLD, FIR and COINC. CHANNEL_MASK0 to CHANNEL_MASK3 are
written on pclk, cleared to 0 by ``presetn`` and carried into the core by the next configuration
transfer, and a write to them waits with ``pready`` low during a transfer and while ``rst_n`` is
low, like the other configuration writes. Release 1.1 widens the configuration word from 49 to 177
bits, with the mask in bits [176:49]: CHANNEL_MASK0 in [80:49], CHANNEL_MASK1 in [112:81],
CHANNEL_MASK2 in [144:113] and CHANNEL_MASK3 in [176:145]. The reset default of the mask is no
channel masked. The other fields leave the handshake already switched between the shadows and the
defaults, while the mask leaves it as the shadows themselves together with the handshake's flag that
the shadows hold a transfer. That flag is cleared by ``rst_n`` and set by the first copy after it,
and the coincidence map and the merger each apply it after selecting their channel's bit. Until the
first transfer after ``rst_n`` completes, therefore, no channel is masked, even though the shadows
may still hold the mask of an earlier transfer.

Release 1.0 states a configuration round trip of at most 10 pclk periods. The width of the word does
not enter the handshake, and the figure stands for the 177-bit word: the release 1.1 bench run
``mask_regs`` measured transfers 240 ns (6 pclk periods) apart, and a CHANNEL_MASK1 write in use in
the core 22 to 47 ns after its ``pready`` (run 019).


Memories
--------

Each partition has two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um) for the sample
buffer and one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um) for the filter state,
12 SRAMs in all. Each sits behind a wrapper that ties the delay inputs to 1 and the BIST pins
off. Port A writes and port B reads.

The sample buffer needs 32 channels x 64 periods x 16 bits = 32 kbit, which is exactly the two
512x32 macros. The filter state uses 64 of the 256 words.

After ``rst_n`` ends, port A writes the 64 used words of the 256x32 to zero, which takes 64
cycles, and no sample is taken until it has finished. Nothing is cleared in the sample buffer,
because ``slot_valid`` starts cleared and no window can start before the first period written
after reset.

The simulation models of both macros drive X on the read data of a same-word read and write. The
kit's own model returns clean old data there, which would hide a missing collision wait.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Core clock
     - Notes
   * - func_a
     - clk_a, 8.333 ns
     - ``clk_sel`` low, ``test_mode`` low
   * - func_b
     - clk_b, 10.416 ns
     - ``clk_sel`` high, ``test_mode`` low
   * - scan_shift
     - scan_clk, 40 ns
     - ``test_mode`` high, scan_clk on the core and pclk trees

The partition has one clock port, ``clk``, which is constrained at 8.333, 10.416 and 40 ns in
the three modes. In func_a and func_b the unused side of the mux is blocked by case analysis, so
the core registers see clk_a or clk_b directly and no generated clock is needed. clk_a and clk_b
stay defined in every mode, because the mux control runs on them.

**Glitch-free mux.** The mux has one side per clock, each a clock gate on its raw clock, and the
two gated clocks are ORed. ``clk_sel`` is synchronized on clk_a into a request. The current
selection takes a new request only when the previous switch has finished, which means the side
that should be on is on, the other is off, and both domains have seen the resulting on states.
Side A is enabled while the selection is clk_a and A sees B off. Side B is enabled while B sees
the selection at clk_b and sees A off. Each side's on state is taken one edge after its gate
enable, once the gate's latch holds it, and crosses into the other domain through two flops.

A switch from A to B therefore runs as follows. A's enable falls, and A stops after its current
pulse. B sees A off and the new selection two or three clk_b edges later, and B's first pulse
follows its enable. The core clock is low for at least two clk_b periods (20.8 ns) between the
last A pulse and the first B pulse. By the synchronizer depths a switch takes about 100 ns
(estimate), and a new ``clk_sel`` value is taken about 30 ns after that. A ``clk_sel`` that
toggles twice inside a switch is handled as two switches, one after the other. The core clock
carries only whole phases of one pad clock, so two of its rising edges are never closer than one
clk_a period (8.333 ns), however ``clk_sel`` moves.

We register ``clk_sel`` and wait for the finished switch because the cross-coupling alone does
not stop both sides turning on. For example, clk_sel rises and side A stops, and B sees it and
captures a 1 in its first flop at 0 ns. clk_sel falls at 1 ns and A's first flop also captures a
1 at 2 ns. Both sides then come on, and the OR output is low only from 26.04 to 27.00 ns.

The mux control flops run on the raw pad clocks and are the only flops left out of scan. The
scan muxes put scan_clk on the core root and on the pclk tree when ``test_mode`` is high.

**Mode switch.** A switch is made with the samples idle and without a reset. The core clock stops
for a few cycles and restarts at the new rate. The pipelines keep their state. The period timer
unlocks at the end of the second whole period without an ``adc_sof`` at phase 0 and locks again on
the first ``adc_sof`` that follows. If the samples restart before the timer has unlocked, the groups are out
of step until it has locked again, at most three periods. Periods without a complete capture keep their ``slot_valid`` bits cleared, so windows
across the gap mark those samples lost. Capture needs no set-up after a switch and resumes with
the first sample that the ADC bank delivers on the new clock. Within 64 periods of the new clock,
counted from the last change of ``clk_sel``, the core clock must run at the new period and a
sample offered with ``adc_sof`` must have been captured.


Resets
------

Each reset asserts asynchronously and is released through a two-flop synchronizer on the clock
of the logic it releases. In ``test_mode`` the synchronizers are bypassed and the reset pins
follow the port directly.

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - rst_n
     - every partition, the map, queue, merger, timer and counters, the core side of both
       transfers, the clock control
     - shadow registers, status hold registers, SRAM contents
     - 120 ns
   * - presetn
     - APB registers to their defaults, IRQ_STATUS, the APB side of both transfers
     - the core's counters, status hold registers and configuration shadows
     - 120 ns

**rst_n alone.** While ``rst_n`` is low the ADC inputs are ignored, ``prim_valid`` and
``wave_valid`` are low, and every boundary stream is empty with ready low. Both clock gates close
within one period of their raw clocks, so the core clock stops without a short pulse. A write to a
configuration register, CHANNEL_MASK0 to CHANNEL_MASK3 included, waits with ``pready`` low, because
the core cannot take it; the APB side learns of the core's reset only through the handshake, so a
write that waits while an acknowledge is up when ``rst_n`` falls can still complete in the first
few pclk periods of the reset (*fraser-roi interface*, Where requests meet). Reads and the other APB registers work as usual, and the status registers
keep their last snapshot.

When ``rst_n`` rises, the clock control takes the synchronized ``clk_sel`` as its selection and
turns that side on, the core reset is released two core edges later, and the 256x32 clear takes 64
cycles. The first sample is then taken, and the timer locks on the first ``adc_sof``. The
configuration transfer resumes at once. Its round trip is at most 10 pclk periods (400 ns), the
figure of release 1.0, which the release 1.1 bench run ``mask_regs`` confirms for the 177-bit
word. That is shorter than the clear (533 ns in mode A, 667 ns in mode B), so the first
sample after reset is filtered with the programmed configuration, and the programmed mask is in the
core before it. Until that first transfer no channel is masked, although the shadows keep the mask
they held. The first status snapshot after reset shows the counters cleared.

**presetn alone.** While ``presetn`` is low, ``pready`` is low, no APB transfer is accepted and
``irq`` is low. The core keeps running on its shadows, the mask included. When ``presetn`` rises,
the next configuration transfer carries the reset defaults into the core, so from then on no channel
is masked. The core does not copy the APB registers themselves, which ``presetn`` clears at once,
but a transfer word that no reset clears. That word is loaded only while the handshake is idle and
never while ``presetn`` is low, so a ``presetn`` that falls while the core is still copying under a
request it has not yet seen fall leaves the word unchanged, and no shadow ever holds a mix of old
and default bits.

**Both together.** From any start state both sides come up empty, the core on the reset defaults
until the first transfer, with no channel masked, and the APB registers on their defaults. The order
in which the two resets rise is free.

**Minimum lengths.** Asynchronous assertion clears every reset flop at once, so a minimum length
comes from what still needs clock edges or a handshake while the reset is held.

For ``rst_n`` the longest need is the status transfer. The APB side copies a snapshot when its
two-flop synchronizer shows the core's request, so it can still copy up to two pclk periods after
that request falls with the reset. The core writes a new snapshot no earlier than two core edges
after the reset ends. Holding ``rst_n`` for two pclk periods plus one for the synchronizer's
phase, 3 x 40 = 120 ns, keeps that write after the last possible copy and lets the APB side see
the request low, so the handshake starts clean. The clock gates' latches need one period of
their raw clocks (10.4 ns at most) and the clock control's crossings need three clk_b periods
(31.2 ns), both well within 120 ns.

For ``presetn`` the core must see the APB request low and drop its acknowledge before the APB
side, out of reset, starts a new transfer. That takes three periods of the slower core clock for
the synchronizer and one for the acknowledge, 4 x 10.416 = 41.7 ns. The minimum is set at 3 pclk
periods, 120 ns, which covers this with margin and matches ``rst_n``.

The resets are tested at these lengths, alone and together, from a random start state, in each
cycle of a transfer between clocks, and with an access in the first cycle after each ends.


Floorplan
---------

The die is a 3:1 rectangle with the four partitions in a row along the south edge and the top's
logic in a band above them. Utilization means standard-cell area at the start of placement, scan
flops included, plus SRAM area, over core area.

.. list-table:: Partition area at 52% (estimate)
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - 3,600 scan flops at 63.5 um²
     - 228,600 um²
   * - 13,000 other cells at 9 um²
     - 117,000 um²
   * - two 512x32 at 685.49 x 219.77 um
     - 301,300 um²
   * - one 256x32 at 702.83 x 136.97 um
     - 96,267 um²
   * - total
     - 743,167 um²
   * - core at 52%
     - 1,429,167 um² (1.43 mm²)

The partition outline is 1,150 x 1,245 um (1,431,750 um²), which starts at 51.9%. The flop count
includes the 1,024 flops of the primitive FIFO. These figures are estimates until the first
synthesis, which sets the outline, the die and the trunk lengths again.

The first synthesis set the partition at 1,159.68 x 1,243.62 um (a core of 2,396 sites by 327
rows, 52.0% at the start of placement) and the die at 4,768.8 x 1,591.38 um. Both were recorded at
RTL freeze as limits of the specification, and the floorplan scripts take them as fixed numbers,
so a later change moves the utilization and not the outline. The expired bit of the retrieval
took the partition to 52.4%.

Inside a partition the three SRAMs stack along the west edge, unrotated so that their Metal4
supply pins stay vertical under the Metal5 straps. From south to north:

#. the 256x32, flipped so its pins face north into a 60 um channel that holds the filter's
   interface flops,
#. the first 512x32, flipped likewise,
#. a 60 um channel shared by both 512x32 pin rows, which holds the write registers, the read-data
   flops and the hold delay cells,
#. the second 512x32, unflipped, its pins facing that channel.

The stack is 136.97 + 60 + 219.77 + 60 + 219.77 = 696.5 um tall. Metal5 is the only routing
layer over an SRAM, and it runs east-west, so the north-south data flow runs beside and above the
stack. The logic column east of it is 1,150 - 702.8 = 447 um wide and the block above it is
1,245 - 696.5 = 548.5 um tall. ADC samples enter at the south-east corner and the boundary
signals to the top leave on the north edge.

Four partitions with 30 um channels between them and 20 um margins west and east give
4 x 1,150 + 3 x 30 + 2 x 20 = 4,730 um. The die is therefore 4,730 x 1,577 um (7.46 mm²). A 20 um
strip along the south edge holds the top's ADC port buffers, which leaves
1,577 - 20 - 1,245 = 312 um from the partitions' north edge to the die edge for the top band. Each
partition's slice of the coincidence map is placed above that partition, so boundary neighbours
stay local. The descriptor queue, readout merger and clock control sit in the centre under the
stream pins, and apb_regs in the west near its pins. The channels between partitions are 30 um
wide along their whole length, so they meet the 30 um limit where no SRAM borders them. They hold
no cells, since a cell there can reach the band only through the few tracks that the partitions'
obstructions leave, and the strip's rows run below the partitions, so that each ADC port buffer
sits under its partition's pins.

Release 1.1 is a functional ECO on the routed top of release 1.0. It keeps the top's pins, outline
and placement of release 1.0, and the partitions are unchanged.

Release 2.0 places and routes both levels again on the released outlines, floorplans, pin orders,
SRAM positions and power grids.


Clocking
--------

clk_a and clk_b run from the west pads along the top band to the clock control at the band's
centre (x = 2,365 um). From the mux an H-shaped trunk on the upper metals reaches the four
partition clock pins, which sit at the same point of each partition's north edge. With the pins
at the middle of the edge they lie at x = 595, 1,775, 2,955 and 4,135 um. The trunk runs 1,180 um from the centre to
each branch point (x = 1,185 and 3,545 um) and 590 um on to each pin, so every pin is
1,770 um from the mux. The top's own registers hang on the trunk's taps through leaf trees that
are balanced to the partitions' internal latency.

.. list-table:: Insertion delay at slow (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Delay
   * - pad to mux
     - 1.1 ns
   * - glitch-free mux and scan mux
     - 0.6 ns
   * - trunk
     - 0.9 ns
   * - inside a partition
     - 1.3 ns
   * - total, from either pad
     - 3.9 ns

The limit is 5.1 ns from either clock port, so 1.2 ns is left. Skew across the partitions and
the top must stay within 0.7 ns. Our own script measures both on the flat layout.

At the top, each partition's clock pin leads the partition's registers by the partition's
internal tree, which its Liberty view carries in its arcs. The top's sign-off configuration lists
the partitions as registers clocked apart, so the port-register check does not compare those pins
with the top's flops.

Release 2.0 keeps the trunk and changes what hangs below the gates. The kit's clock gates
(``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``) have drive strength 1 only, so each gate drives one
buffer, which drives the gate's subtree. Where the tree builder has put one buffer alone on the
gate's output, that buffer serves; a gate that drives registers directly gets an
``sg13g2_buf_4`` placed beside it. At the top, a builder's buffer that lies more than 20 um from
its gate is moved beside the gate, so that the long wire hangs on the buffer and the branch gains
no stage. Each of the top's leaf buffers is then sized to its load, starting at ``sg13g2_buf_4``
and stepping up to ``buf_8`` or ``buf_16`` while the slew at its output or at one of its loads is
over 0.16 ns at the slow corner, where the builder had driven most of the released top's leaves
with its largest buffer; the buffers above the leaves keep the builder's cells and step up only
where their slew is over the same aim. In the partition the builder already sizes the leaves to
their load, and the tree stays as built.
Timing repair does not touch either tree afterwards, since it would size the buffers again for
skew. The buffers between the ``scan_clk`` port and the clock muxes, which the flow sizes as data,
are sized as a clock (``sg13g2_buf_8``).
The insertion and skew limits above hold for release 2.0, gates and their buffers included, and
the clock network's slew must stay within 0.4 ns at every pin at the slow corner.


Power
-----

A partition has Metal1 rails, Metal5 straps east-west, and TopMetal1 straps north-south, which
are its supply pins. In release 2.1 the Metal5 straps run over the whole partition. Over the logic
they are 1.2 um wide, one VDD and one VSS strap every 37.8 um (half the TopMetal1 pitch), each on
a Metal1 rail of its own net, joined to it by single-cut via stacks every 9.6 um and to TopMetal1
at every crossing. They take about 9% of the Metal5 tracks. In releases 1.0 to 2.0 the Metal5
straps cross only the SRAMs' Metal4 supply pins, and the rails over the logic reach TopMetal1
through stacked vias alone. The top adds TopMetal1 straps in the band and TopMetal2 straps
east-west over the whole die, joined to the partitions' TopMetal1 pins.

The static drop limit is 3% per rail. Because the drops of the two levels add, it is split into
2.0% inside a partition and 1.0% in the top's grid (24 mV and 12 mV of a 1.2 V supply). The
SRAM Liberty views carry no internal power, only leakage, so the drop figures leave out SRAM
switching current and are estimates for the memory rows.

Where either of two TopMetal2 lines is wider than 5 um and they run side by side for more than
50 um, they must be at least 5 um apart (the PDK's TM2.bR). This holds for straps and rings alike.
Our own script measures it on the final layout.

Release 2.0 keeps both grids. In the workload run it must draw at most 15.0 mW in a partition and
80 mW in the whole block, against 16.7 mW and 102.4 mW for release 1.1 (run 019). The top's own
logic therefore has at most 20 mW, against 35.8 mW. The SRAM figures stay estimates, and no saving
may come from a change of workload, period, corner or SRAM model.


Timing budgets
--------------

**Primitive latency.** Latency is counted from the edge that captures the hit-ending sample at
``adc{g}_data`` to the cycle in which its primitive is first presented on ``prim_data`` with
``prim_valid``, with no contention.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 0
     - input register
   * - 1
     - pedestal subtract
   * - 2, 3
     - FIR products, then sum and shift
   * - 4
     - threshold and hit state
   * - 5
     - primitive register
   * - 6
     - partition output flop, FIFO bypassed
   * - 7
     - top receive buffer
   * - 8
     - ``prim_data`` and ``prim_valid`` register

That is 8 cycles against the limit of 11, so 3 cycles are spare. Release 1.1 discards a masked
channel's primitive as the top's receive buffer takes it at edge 7 and adds no stage, so the 8
cycles stand for every unmasked channel. Release 2.0 adds no stage either and must keep the 8
cycles.

**SRAM read.** The 512x32 read is the slowest macro path. At the slow corner the kit's Liberty
gives 6.56 to 6.70 ns from clock to ``B_DOUT`` for short loads and clock slews up to 0.2 ns. The
read data is registered in flops within about 50 um of the pins, on the SRAM's own clock branch,
with no logic in between. In mode A that leaves

   8.333 - 0.25 (uncertainty) - 6.70 x 1.05 (derate) - 0.33 (scan flop setup) = 0.72 ns,

and about 0.6 ns once the 5% derate on the unshared clock path to the macro and the flop is
counted. In mode B the same sum gives 2.74 ns.

SRAM inputs need 0.85 ns (address) to 1.03 ns (data and mask) of hold at slow, and their setup is
negative by about as much, so hold repair adds delay cells on about 260 inputs per partition
(9 address, 32 data and 32 mask bits, and the enables, on each write port, and the read address
and enables). We budget 500 cells for it.

**Ports.** Every partition output is driven by a flop and every input goes straight to a flop,
except the clock, reset, test and static configuration inputs. The boundary budget is therefore
one wire and its buffers on each side. The top's port delays, counted from the mean clock arrival
at the registers, leave the following for the path inside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - Outside
     - Inside, mode A
     - Inside, mode B
   * - ADC inputs
     - 3.3 / 4.2 ns
     - 4.78 ns
     - 5.90 ns
   * - ``prim_*``, ``wave_*`` outputs
     - 4.2 / 5.2 ns
     - 3.88 ns
     - 4.90 ns
   * - ``prim_ready``, ``wave_ready``
     - 3.7 / 4.7 ns
     - 4.38 ns
     - 5.40 ns
   * - APB, on pclk
     - 16 ns
     - 22.8 ns
     - 22.8 ns

**Synthesis target.** Synthesis must meet the clock with scan flops, clock gates, 5% OCV and
0.25 ns uncertainty at the slow corner. Setup uncertainty is 3% of each period (0.25, 0.3125 and
1.2 ns) and hold uncertainty is 50 ps. A long path is mended in the RTL while the placed slack is
short by more than 5% of the period.


Scan and clock gating
---------------------

Every flop except the mux control flops is a mux-D scan flop. A partition has 4 chains and the top
has 4, and no top chain mixes the core tree with the pclk tree. The chain of about 900 flops in a
partition shifts in 36 us at 25 MHz (estimate from the flop count). Clock gates are
``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``. In releases 1.0 and 1.1
they gate each hit-finder channel's state, the primitive FIFO entries, each map row group, the
map's coincidence bits and window rings, each descriptor queue entry, the merger's order FIFO
entries, and the registers of the configuration and status transfers.


Clock gating in release 2.0
---------------------------

Release 2.0 keeps the gates of release 1.1, except the map's eight ring gates, and adds those
below. The map's coincidence bits keep their eight gates with a new enable. Each gate is the same
wrapper around ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, and every flop behind it is
a mux-D scan flop on one of the level's chains.

.. list-table::
   :header-rows: 1
   :widths: 16 38 12 34

   * - Unit
     - Registers
     - Gates
     - Enable
   * - coinc_map
     - coincidence bits, 16 channels a gate (128 flops)
     - 8
     - round start (release 1.1: round start or round active)
   * - coinc_map
     - window entry k of both lanes, 22 flops each (1,408 flops)
     - 64
     - round active and index = k
   * - readout_merger
     - primitive receiver entries, 4 a partition, 62 bits
     - 16
     - ``in_valid`` and the write pointer on the entry
   * - readout_merger
     - waveform receiver entries, 8 a partition, 33 bits
     - 32
     - likewise
   * - readout_merger
     - primitive output word and skid, 64 bits each
     - 2
     - word: output free and a word from the skid or the merger; skid: a word taken
   * - ped_filter
     - slot state, word 0 (seeded bit, x1, pedestal) and word 1 (x2) of each of the two slots
     - 4
     - that word loaded into that slot
   * - ped_filter
     - subtract, product and sum stages (60, 97 and 37 flops)
     - 3
     - ``consume``, ``diff_valid``, ``prod_valid``
   * - hit_finder
     - stage register
     - 1
     - ``filtered_valid``
   * - hit_finder
     - ``prim_data``
     - 1
     - a hit ends
   * - hit_finder
     - ``hit_flags``, and the even and odd flag banks
     - 3
     - ``hit_flags``: the send at phase 15; a bank: its clear at the send, or a flag set in a
       period of its parity
   * - prim_fifo
     - output data register
     - 1
     - pop or bypass
   * - retrieval
     - descriptor slots, 25 bits each
     - 4
     - ``desc_valid`` and the write slot on the slot
   * - retrieval
     - window, read and output registers
     - 3
     - window: a window taken or a read issued; read: a read issued; output: a pop
   * - retrieval
     - output queue entries, 33 bits each
     - 4
     - read data valid and the queue's write pointer on the entry
   * - sample_buffer
     - sample stage and write registers
     - 2
     - a sample taken; a write for the next cycle
   * - slot_valid
     - the 64 valid bits
     - 1
     - phase 0 or the period end

That is 114 new gates at the top and 27 in each partition.

**Enables.** Each enable is exactly the condition under which the registers behind the gate load.
Outside the map that is release 1.1's load enable of those registers, and in the map it is the
round start for the coincidence bits and cycle k of a round for entry k. A closed gate keeps the
registers' values, which is what release 1.1 does while its load enable is low, so the next state
is the same in every cycle. The registers behind a gate
no longer test the load condition themselves, so an enable must be neither narrower nor wider than
the load: a narrower one would miss a load, and a wider one would load a value that release 1.1
holds. Where a register has several loads, the gate opens on any of them and the register picks
among them in the priority of release 1.1 (the retrieval's window registers take a new window
before they step on a read, for example). Every reset behind a new gate is asynchronous, so ``rst_n`` clears those registers with
their gates closed.

**Receivers.** A receiver's entry gate opens on ``in_valid`` alone, never on ready. Ready is
registered at the receiver and the sender loads by its own registered copy, so up to two words are
still on their way when ready falls, and they must be written like any other. In the stall of
*fraser-roi interface*, Boundary streams, a four-entry receiver drops ready after taking w0 and w1,
and w2 and w3 arrive with ready low and go into entries 2 and 3. A gate that also needed ready
would leave those entries with older words while the write pointer moved on, and the merger would
send them after the stall. The waveform receivers, which drop ready at six words, would lose entries
6 and 7 the same way. The partition's descriptor slots follow the same rule and open on
``desc_valid`` alone, since the top's copy of ``desc_ready`` is registered too.

**SRAMs.** The three SRAMs keep their enables as in release 1.1. Each wrapper already enables a
port only for its access, and every sample needs both reads and both writes of its filter state
and one write to the sample buffer, so there is no access to remove. The 64 clear writes of the
256x32 after ``rst_n`` stay as well. After ``rst_n`` alone in mid-traffic the SRAM still holds the
old pedestals and seeded bits, and without the clear each channel's first sample would be
subtracted from a stale pedestal instead of seeding a new one.

**Scan.** In shift ``scan_en`` is high, which opens every gate, the new ones included, so every
gated flop takes each scan_clk edge and the chains shift through it. In capture ``scan_en`` is low
and each gate follows its functional enable.

In release 2.1 the scan_shift mode times ``scan_en`` as an input on scan_clk, 16 ns at the top and
the partition's 19.4 ns shift budget at the partition, into every scan enable and clock-gate test
enable, instead of holding it at 1. The mode therefore also checks every flop's functional data
input on scan_clk. Its wire to the test enables of the clock mux's gates A and B, whose clocks
reach no register in shift, is bounded to one shift period. func_a and func_b hold ``scan_en`` at 0.
The flow builds a buffer tree on it at each level, and the top's balance stage repairs its hold
in shift.


Size
----

The planned size is 16,000 cells a partition and 15,000 at the top, 79,000 in all. The top's
coincidence map is about 128 x ``MAP_DEPTH`` flag flops plus 128 channel window states and the
neighbour logic, roughly 7,000 cells at depth 8. ``MAP_DEPTH`` is the even value from 4 to 12
whose total comes nearest 79,000 cells. The first synthesis gave 12,101 cells a partition and
21,607, 22,334 and 22,899 at the top for depths 8, 10 and 12, so every depth stays under 79,000
and ``MAP_DEPTH`` is 12 (about 71,300 cells in all).

RTL freeze
----------

The RTL is frozen at commit 1e25802. From there on an RTL change needs a reason from a report, a
review or a failing test, recorded in the run records or the design review table.

Release 1.1 changes the released RTL by the channel mask alone: the APB registers, the core side of
the configuration transfer, the coincidence map's store of the newest column, the readout merger and
the top's stream receivers. The partition RTL is that of release 1.0.

Release 2.0 replaces eleven files of release 1.1's RTL: at the top the coincidence map, the readout
merger and its output stage, the boundary receiver, and in the partition ``ped_filter``,
``hit_finder``, ``prim_fifo``, ``retrieval``, ``sample_buffer``, ``slot_valid`` and
``roi_partition``, which passes ``scan_en`` on. The changes are the clock gates and the map's
addressed window state. The other files are release 1.1's.


Verification
------------

The top-level testbench checks every output against the reference model and this specification. The
partition is tested where it stands, by the top's testbench. Each run ends with a pass or fail line,
and two runs print figures that sign-off collects. The last four runs of the list belong to release
1.1 and cover the channel mask. They run in the ECO's own sign-off as an extra bench, and two of
them print figures as well.

Release 2.0 is tested by the same testbench, model and cases, which are release 1.1's, on its own
sources. Sign-off's twelve runs belong to the sign-off of both its levels, and the four mask runs
and the clock-switch testbench to the top's. A copy of the respin whose receivers gate on valid and
ready must fail the testbench (``scripts/lp1_variant.sh``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``+test=workload``
     - all channels busy with long windows and ``wave_ready`` high, prints
       ``FIGURE wave_words_per_kcycle N`` (at least 990 once the queue is full), and gives the
       activity for power
   * - ``+test=latency``
     - isolated hits without contention, prints ``FIGURE prim_latency_cycles N`` (at most 11), a
       lone long hit (no window) and pairs across channels 31/32 and 95/96 (windows), with random
       ``prim_ready`` and ``adc_sof`` held high between samples, and APB accesses to unmapped
       addresses (``pslverr``, no effect) and to read-only registers (ignored)
   * - ``+test=collision``
     - reads paced at age 64 across 74 offsets of the write cycle, so that retrieval meets the word
       that port A writes in the same cycle and waits
   * - ``+test=burst``
     - all 128 channels ending a hit in one period with no loss, then a five-period burst against a
       held ``prim_ready`` whose drops must equal PRIM_DROP, with ``irq`` and its W1C clear. The
       case's ``ready_low`` line gives the periods in which ``prim_ready`` is low, and the run fails
       if the burst does not end inside them
   * - ``+test=age``
     - a long ``wave_ready`` stall at the age limit, whose late reads must come out lost, then 48
       windows that fill the order FIFO and every queue entry and must age out and be counted
   * - ``+test=random_ready`` (two seeds)
     - random ``prim_ready`` and ``wave_ready``, checked word for word
   * - ``+test=skew``
     - one group's ``adc_sof`` out of step, step-lost and order-error counts and masking
   * - ``+test=mode_switch``
     - the core on clk_b, switches in both directions with the samples idle, windows across the gap
       marked lost, four ``clk_sel`` reversals from each clock with a primitive backlog, and a
       closing phase in test mode with everything on scan_clk
   * - ``+test=reset_core``
     - ``rst_n`` alone at 120 ns in mid-traffic and across both transfers, and an access in the
       first cycle after, from a random start state
   * - ``+test=reset_apb``
     - ``presetn`` alone, likewise
   * - ``+test=reset_both``
     - both resets together from a random start state
   * - ``+test=period_wrap``
     - the 16-bit period count wrapping with windows held in the order FIFO and the queue, and
       windows across the wrap (own script, not in sign-off's list)
   * - ``+test=held_wrap``
     - ``wave_ready`` held low across a wrap with windows already out of the queue, which must come
       out lost, and windows after the wrap, which must come out good (own script, likewise)
   * - ``+test=mask_track``
     - release 1.1: a busy channel masked between two strobes and cleared again, with neighbours
       whose flags meet its flags stored before the mask and after the clear, and a second channel
       masked while its hit is open, whose neighbour reaches back to its stored flags. Windows and
       primitives are checked in the model's order, and DESC_DROP and PRIM_DROP must stay 0
   * - ``+test=mask_burst``
     - release 1.1: masked primitives against the round robin with ``prim_ready`` high, arriving
       alone and beside other groups' primitives, then all 128 channels ending a hit in one period
       against a held ``prim_ready`` that fills the partition FIFOs, with masked channels among
       those queued and dropped. PRIM_DROP must equal the model's drops, which count the masked
       primitives that the partitions drop, and ``irq`` must rise
   * - ``+test=mask_regs``
     - release 1.1: every bit of the four mask registers written and read back both ways, the
       unmapped addresses 0x02C, 0x031, 0x03E and 0x040 (``pslverr``, read 0), a CHANNEL_MASK1
       write timed to reach the core while group 1's primitives arrive, which brackets the cycle in
       which the mask is in use and prints the spacing of the configuration transfers and
       ``FIGURE mask_in_use_ns N``, ``presetn`` alone clearing the masks, ``rst_n`` alone with a
       mask write during it, which must not complete before ``rst_n`` rises, a read in the first
       cycle after ``rst_n``, and both resets with ``presetn`` held low, in which the core must run
       unmasked although its shadows still hold a mask
   * - ``+test=workload_masked``
     - release 1.1: the workload with one channel of each group masked (channels 3, 40, 77 and
       126), prints ``FIGURE wave_words_per_kcycle N``

The period count wraps only after 65,536 periods (4.2 million cycles), so the wrap has two runs of
its own outside sign-off's list. ``scripts/run_period_wrap.sh`` builds the testbench once and runs
``+test=period_wrap`` and ``+test=held_wrap`` side by side (about two minutes). The ``period_wrap``
case's ``quiet`` line holds every channel at its base level for 65,449 periods after the lock, and
the case's hits follow. ``wave_ready`` stays low until eight periods after the wrap. Sixteen windows
that closed long before the wrap wait in the order FIFO and come out after it with their old samples
lost, four more age out at the head of the queue and must be counted in DESC_DROP, sixteen wait in
the queue across the wrap and must come out good, and four start before the wrap and close after it.
A retrieval that takes the age without the modulo, or a queue that compares raw period stamps,
passes every other run and fails this one.

The second run, ``+test=held_wrap``, holds ``wave_ready`` low for more than 65,536 periods with
windows already out of the queue, in the order FIFO and in the partitions' descriptor buffers. The
``held_wrap`` case is driven from the lock and the ``held_wrap_after`` case follows in the same
lock, after a quiet stretch of 65,516 periods across the wrap. Once the count has come round, the
held windows' periods look between 1 and 63 periods old again, and their slots hold a later period's
samples. Every sample of those windows that is read after the release must come out lost, and
without the expired bit they came out as good data. Words that a partition read ahead before the
stall were judged while they were young, so the testbench accepts them as good among the first 14
data words of each partition after the release. Each partition's first held window has 15 or 16
words, so the three behind it are read whole after the release.

The gate-level runs of sign-off start from random memory contents and from all ones, so every run
also checks that the outputs match the model from the first sample after reset.

The clock-switch testbench stands on its own around the whole top, because it probes the mux
output, which no port carries. It switches between modes A and B in both directions with the
samples idle, at many phases of ``clk_sel`` against both clocks and with double toggles. It
checks that no high or low pulse at the mux output is shorter than half the applied clk_a period
(4.1667 ns at 8.333 ns) and that capture resumes within 64 cycles.

In every run of the main testbench, two changes of the stream outputs in functional mode must not
come closer than one clk_a period. A second testbench of the top (``tb/clk_sel_tb.sv``) sees the
mux from the ports alone in more cases. It fills the primitive FIFOs, stops the samples and lets
the backlog leave one word a core cycle while ``clk_sel`` leaves the running clock for 16 to 48 ns and comes back before that switch has
finished, 60 times a run at random phases. No two changes of the stream outputs may come closer
than one clk_a period, and the other clock must show in at least two gaps of exactly its period
after each reversal, since the reversal is two switches. It runs from clk_a (``+test=reversal_a``)
and from clk_b (``+test=reversal_b``). The mode_switch run of the main testbench makes the same
checks on eight reversals, four from each clock.

Our own scripts also cover a scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset, flat timing across the two levels,
the insertion delay and skew, and the TopMetal2 spacing. A floorplan check holds the placed design
to the partition's 52% starting utilization, keep-outs, pin sides, macro orientation, chains and
routing layers.
