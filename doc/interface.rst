fraser-roi interface
====================

This page gives what is seen at the ports of both levels and at the APB registers. All logic is
rising-edge. A cycle is one period of the core clock, which is clk_a in mode A and clk_b in mode B,
and a sample period is 64 cycles.

The page describes release 1.1. Release 1.1 adds a channel mask to release 1.0: four registers,
CHANNEL_MASK0 to CHANNEL_MASK3, with one bit per channel. A masked channel's hit flags are kept out
of the coincidence map and its primitives are discarded at the top. Release 1.0 lacks these
registers and the 128 mask bits of the configuration word. The ports of both levels, their order and
their timing are those of release 1.0, and the partition is unchanged.

The page also describes release 2.0, the low-power respin of both levels (``roi_partition_lp`` and
``fraser_roi_lp``). Release 2.0 has no port changes and no functional change. Its ports, their
order, widths, edges and timing budgets, the registers, formats and latencies are those of release
1.1, and every output is cycle for cycle the same for every input sequence. What changes for a user
is the set of timing views, which are new files from the new layouts, and the power, which is lower
(*Chip integration*, Release 2.0).


Top ports
---------

``fraser_roi`` has the ports below, in this order in its module header. Input and output delays are
counted from the mean clock arrival at the registers, mode A / mode B.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 14 14 40

   * - Port
     - Dir
     - Width
     - Timing
     - Edge
     - Function
   * - clk_a
     - in
     - 1
     - 8.333 ns
     - west
     - mode A clock, and mux control in every mode
   * - clk_b
     - in
     - 1
     - 10.416 ns
     - west
     - mode B clock, and mux control in every mode
   * - pclk
     - in
     - 1
     - 40 ns
     - west
     - APB clock
   * - scan_clk
     - in
     - 1
     - 40 ns
     - west
     - scan shift clock
   * - clk_sel
     - in
     - 1
     - asynchronous
     - west
     - high selects clk_b as the core clock
   * - rst_n
     - in
     - 1
     - asynchronous
     - west
     - core and clock control reset, active low
   * - presetn
     - in
     - 1
     - asynchronous
     - west
     - APB reset, active low
   * - test_mode
     - in
     - 1
     - static
     - west
     - scan test mode, puts scan_clk on the core and pclk trees
   * - scan_en
     - in
     - 1
     - 16 ns, scan_clk
     - west
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 20
     - 16 ns, scan_clk
     - west
     - chain inputs, [4g+i] chain i of partition g, [16+i] top chain i
   * - scan_out
     - out
     - 20
     - 16 ns, scan_clk
     - west
     - chain outputs, numbered as ``scan_in``
   * - adc0_data .. adc3_data
     - in
     - 12
     - 3.3 / 4.2 ns
     - south
     - sample of group g, below partition g
   * - adc0_valid .. adc3_valid
     - in
     - 1
     - 3.3 / 4.2 ns
     - south
     - sample strobe of group g, at most one every two cycles
   * - adc0_sof .. adc3_sof
     - in
     - 1
     - 3.3 / 4.2 ns
     - south
     - with ``adc{g}_valid``, this sample is channel 0 of group g
   * - prim_data
     - out
     - 64
     - 4.2 / 5.2 ns
     - north
     - primitive, format below
   * - prim_valid
     - out
     - 1
     - 4.2 / 5.2 ns
     - north
     - primitive stream valid
   * - prim_ready
     - in
     - 1
     - 3.7 / 4.7 ns
     - north
     - primitive stream ready
   * - wave_data
     - out
     - 32
     - 4.2 / 5.2 ns
     - north
     - header or data word, format below
   * - wave_valid
     - out
     - 1
     - 4.2 / 5.2 ns
     - north
     - waveform stream valid
   * - wave_last
     - out
     - 1
     - 4.2 / 5.2 ns
     - north
     - last data word of a window
   * - wave_ready
     - in
     - 1
     - 3.7 / 4.7 ns
     - north
     - waveform stream ready
   * - paddr
     - in
     - 12
     - 16 ns, pclk
     - west
     - APB3 byte address
   * - psel, penable, pwrite
     - in
     - 1
     - 16 ns, pclk
     - west
     - APB3 control
   * - pwdata
     - in
     - 32
     - 16 ns, pclk
     - west
     - APB3 write data
   * - prdata
     - out
     - 32
     - 16 ns, pclk
     - west
     - APB3 read data
   * - pready, pslverr
     - out
     - 1
     - 16 ns, pclk
     - west
     - APB3 response
   * - irq
     - out
     - 1
     - 16 ns, pclk
     - west
     - interrupt, active high level from a flop

The two output streams use the ordinary handshake. A word is transferred at an edge where valid and
ready are both high, and valid, data and ``wave_last`` hold until then. Valid and data come from
flops. The path from a ready port reaches only the output register stage behind it.

In scan_shift every port that scan_clk times has 16 ns each way.

Release 1.1 has no port changes. The ports above, their order, widths, edges and timing are those of
release 1.0, and so are the pins. Release 2.0 keeps them all, and its top cell is still called
``fraser_roi``.


Partition ports
---------------

``roi_partition`` has one clock port, and every signal is timed on it. Every output is driven
straight by a flop and every input goes straight into a flop, except ``clk``, ``rst_n``,
``test_mode``, ``scan_en`` and the static ``cfg_*`` buses. The budget across the boundary is
therefore one wire and its buffers on each side, and the partition's timing views give the figures
once it is laid out. Signals to the top leave on the north edge and the ADC inputs enter on the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - clock from the top's trunk (clk_a, clk_b or scan_clk)
   * - rst_n
     - in
     - 1
     - core reset, already released synchronously on ``clk`` by the top
   * - test_mode
     - in
     - 1
     - scan test mode, static
   * - scan_en
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - scan_in
     - in
     - 4
     - chain inputs, stitched in layout
   * - scan_out
     - out
     - 4
     - chain outputs, 0 in RTL and stitched in layout
   * - adc_data
     - in
     - 12
     - sample
   * - adc_valid
     - in
     - 1
     - sample strobe, at most one every two cycles
   * - adc_sof
     - in
     - 1
     - with ``adc_valid``, this sample is channel 0
   * - cfg_threshold
     - in
     - 12
     - hit threshold, unsigned
   * - cfg_coef0, cfg_coef1, cfg_coef2
     - in
     - 8 each
     - FIR coefficients, signed
   * - period_phase
     - in
     - 6
     - the top's phase count, one cycle ahead of the partition's registered copy
   * - period_count
     - in
     - 16
     - the top's period count, likewise
   * - hit_flags
     - out
     - 32
     - flag of each local channel (bit i = channel i) for the period that has just ended, all zero
       unless that period was complete
   * - hit_strobe
     - out
     - 1
     - one-cycle strobe, flags valid, at registered phase 16
   * - prim_data
     - out
     - 62
     - primitive bits [61:0], with the local channel in [61:57]
   * - prim_valid
     - out
     - 1
     - boundary stream valid
   * - prim_ready
     - in
     - 1
     - boundary stream ready, from the top
   * - desc_channel
     - in
     - 5
     - local channel of a window
   * - desc_start
     - in
     - 16
     - first period of the window, even
   * - desc_words
     - in
     - 4
     - data words minus one, so the window covers 2 x (``desc_words`` + 1) periods
   * - desc_valid
     - in
     - 1
     - boundary stream valid, from the top
   * - desc_ready
     - out
     - 1
     - boundary stream ready
   * - wave_data
     - out
     - 32
     - data word
   * - wave_last
     - out
     - 1
     - last data word of a window
   * - wave_valid
     - out
     - 1
     - boundary stream valid
   * - wave_ready
     - in
     - 1
     - boundary stream ready, from the top
   * - stat_sof
     - out
     - 1
     - pulse, a sample with ``adc_sof`` was taken (high after the edge that follows its capture); samples ignored during the clear after reset or in the cycle after a taken one do not count
   * - stat_in_step
     - out
     - 1
     - level, the last period was complete
   * - stat_step_lost
     - out
     - 1
     - pulse, ``stat_in_step`` fell
   * - stat_prim_drop
     - out
     - 1
     - pulse, a primitive was dropped because the FIFO was full
   * - stat_order_err
     - out
     - 1
     - pulse, a sample's channel did not match the prefetched filter state

The partition is instantiated four times with no parameter override. Its group number is known only
at the top, which prepends it to the channel.

The partition is the same in release 1.1. It does not see the channel mask, so it filters a masked
channel, finds its hits, buffers its samples and sends its primitives and hit flags as usual. The
mask is applied at the top.

Release 2.0's partition keeps these ports, their order and the cell name ``roi_partition``. Its
timing views are new, since they come from its new layout, and the top of release 2.0 must be read
with them, not with release 1.0's.


Boundary streams
----------------

Every valid/ready pair that crosses the partition edge (``prim_*``, ``desc_*`` and ``wave_*``)
follows the same rules, because ready is registered at the receiver and again at the sender.

* The sender's valid and data are flop outputs. The receiver's ready is a flop output.
* The sender keeps a flop copy of ready, and it may load a new word into its output flop at an edge
  only if that copy was high before the edge.
* Valid is high only in the cycles that carry a new word, and the receiver takes the word in every
  cycle in which valid is high. There is no same-cycle handshake.
* The receiver holds up to 4 words. After each edge it drives ready low if it then holds 2 or more,
  and high otherwise.
* Reset leaves both sides empty with valid and ready low. Ready rises at the first edge after reset.

After ready falls, at most two words are still in flight, so the receiver never overflows. With the
receiver's output taken every cycle it holds one word and ready stays high, so the stream carries one
word a cycle. The example below has the receiver's output stalled from the start.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 24 22

   * - Edge
     - Receiver takes
     - Words held after
     - Ready after
     - Sender loads
   * - 1
     - w0
     - 1
     - high
     - w1
   * - 2
     - w1
     - 2
     - low
     - w2
   * - 3
     - w2
     - 3
     - low
     - w3
   * - 4
     - w3
     - 4
     - low
     - nothing
   * - 5
     - nothing
     - 4
     - low
     - nothing

In release 1.1 the top's primitive receivers do not keep a masked channel's primitive, as given in
`Where requests meet`_. Such a word is not counted among the words held, so it does not pull ready
low, and ready follows the words that are kept. The waveform receivers keep every word.

Release 2.0 keeps these rules on both sides of every stream. Its receivers write each word that
arrives with valid, whether ready is high or low at that moment, as release 1.1's do.


Formats
-------

.. list-table:: Primitive (``prim_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:57]
     - channel, 32 x group + local channel (0 to 127)
   * - [56:41]
     - start period, the period of the first sample over threshold
   * - [40:33]
     - time over threshold in samples, saturating at 255
   * - [32:21]
     - peak, min(largest y of the hit, 4095)
   * - [20:0]
     - sum of y over the hit's samples, saturating at 2^21 - 1

Here y is the filtered sample, y = (c0 x + c1 x1 + c2 x2) >>> 6, where x is the sample
minus the channel's pedestal and x1, x2 are the channel's two previous values of x. With x within
+-4095 and coefficients within -128 to 127, y stays within +-24,570 and needs no saturation. A sample is over
threshold when y, as a signed value, is greater than the unsigned threshold. A hit ends with its
first sample that is not over threshold.

A window is sent as one header word followed by its data words. ``wave_last`` is high on the last
data word only, never on the header.

.. list-table:: Header word (``wave_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:25]
     - channel (0 to 127)
   * - [24:21]
     - number of data words minus one (0 to 15)
   * - [20:16]
     - 0
   * - [15:0]
     - start period, even

.. list-table:: Data word i, from 0 (``wave_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:16]
     - sample of period start + 2i + 1
   * - [15:0]
     - sample of period start + 2i

.. list-table:: Sample half
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15]
     - lost mark
   * - [14:12]
     - 0
   * - [11:0]
     - raw ADC sample, or 0 when lost

Samples are raw ADC values, not filtered ones. A sample is good, and sent with its lost mark clear,
when its period q is 1 to 63 periods older than the current period W, counted modulo 65536, and q
was a complete period of its group. Any other sample is sent with the lost mark set. In particular a
sample overwritten while the window waited, one from a period in which the samples were idle or the
group was out of step, and one from before the first period after reset are all sent as lost. So is
every sample of a window whose last period has been 64 or more periods old at any time since the
window reached its partition, which keeps a window held across a wrap of the count from reading as
fresh.

A window covers at most 32 periods (16 data words). It starts on an even period, no earlier than the
lock period after reset rounded up to even, and it ends on an odd period.


Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - From
     - To, without contention
   * - capture edge of the sample that ends a hit
     - ``prim_valid`` high with its primitive after edge 8
   * - capture edge of a sample of period W
     - its hit flag leaves the partition at phase 16 of period W+1
   * - ``rst_n`` rising
     - samples taken after the core reset release and a 64-cycle memory clear
   * - a write to THRESHOLD, FIR, COINC or CHANNEL_MASK0 to CHANNEL_MASK3
     - in use in the core within 10 pclk periods of the pclk edge at which ``pready`` rises,
       measured by the release 1.1 bench run ``mask_regs``

The limit on primitive latency is 11 cycles. Release 1.1 adds no register stage to the primitive
path, so an unmasked channel's primitive still appears after edge 8, and a masked channel's
primitive is not sent at all.

The 10 pclk periods are the configuration round trip that release 1.0 states, and it stands for
release 1.1's 177-bit word, whose width does not enter the handshake. The release 1.1 bench run
``mask_regs`` measures it: transfers follow each other 240 ns (6 pclk periods) apart, and a
CHANNEL_MASK1 write was in use in the core 22 to 47 ns after its ``pready`` (run 019). The run
fails if either figure passes 10 pclk periods.

Window readout has no fixed latency. A window is issued once the odd period that ends it has been
judged, so its last sample has been written before it is read, and the window is good as long as the
first sample is younger than 64 periods when it is read.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Retrieval read and sample write to the same SRAM word in one cycle
     - The write goes ahead and the read waits one cycle. The read then returns the word with the
       new half, and the age of each sample is judged in the cycle the read is issued.
   * - Filter state read and write of one channel
     - The state of channel c+1 is read while c is processed, and c is written back after. A
       channel's read and write follow in this fixed order, 64 cycles apart, so they never meet.
   * - APB write to THRESHOLD, FIR, COINC or CHANNEL_MASK0 to CHANNEL_MASK3 during a configuration
       transfer
     - The write waits with ``pready`` low until the transfer completes. ``pready`` is a flop on
       pclk, and the write takes effect in the APB register at the pclk edge at which ``pready``
       rises, one or more pclk periods before the edge that ends the access. The next transfer
       starts at that edge, so the core can use the value before the access ends. The wait is at
       most 10 pclk periods while ``rst_n`` is high, and lasts as long as ``rst_n`` is low, with
       one exception: a transfer whose acknowledge was already high when ``rst_n`` fell ends as
       the core's reset clears that acknowledge, so one waiting write can complete within the
       first few pclk periods of the reset. Its value stays in the APB register and reaches the
       core with the first transfer after ``rst_n`` rises. This holds in release 1.0 too; the release 1.1 bench saw a write
       issued 20 ns into a 240 ns ``rst_n`` pulse complete 119 ns into it.
   * - W1C write to IRQ_STATUS in the pclk cycle a snapshot sets the same bit
     - The set wins, so the event is not lost.
   * - APB read of a status register in the cycle a snapshot lands
     - All status registers load at one pclk edge, so a read returns the old or the new snapshot,
       never a mix.
   * - Primitives from several partitions in one cycle
     - One is taken a cycle, round robin. After serving group g the arbiter starts its search at
       group g+1 (mod 4), and after reset at group 0. Each group's own order is kept. A masked
       channel's primitive never reaches the arbiter and takes no turn.
   * - A masked channel's primitive at the top's receiver
     - The primitive is discarded as it enters, by the mask that is in the core in the cycle in which
       the partition presents it. The receiver writes it into its free slot but does not count it,
       so the next word overwrites it. It takes no round-robin turn, is not sent and is not counted
       in PRIM_DROP. The other primitives leave in the order they would have had if it had not
       arrived.
   * - Waveform words from several partitions
     - Windows leave in descriptor order. A partition whose window is not at the head waits with its
       ready low.
   * - Two descriptors in one cycle
     - Channel k is pushed before channel k+64.
   * - Descriptor queue full
     - A new descriptor is dropped and counted in DESC_DROP[15:0]. With one entry free and two
       pushes, channel k is kept and channel k+64 dropped.
   * - Queue head 64 or more periods older than its start
     - The head is dropped and counted in DESC_DROP[31:16].
   * - Merger order FIFO full
     - Dispatch waits.
   * - Primitive FIFO full
     - The new primitive is dropped and counted in PRIM_DROP. The FIFO is in the partition, which
       does not see the mask, so this holds for a masked channel's primitive too.
   * - A channel's mask bit changes while its flags are in the coincidence map
     - The mask in the core at a ``hit_strobe`` decides whether the flags that this strobe shifts into
       the map are stored or stored as 0. Flags stored before keep their values and are judged by
       the usual rules. *fraser-roi specification*, Top units, gives how long they still count.
   * - A channel's mask bit changes while its descriptors are queued, dispatched or being read
     - They are not affected, and their windows are sent as usual.
   * - ``clk_sel`` changes while a switch is in progress
     - The new value is taken after the switch has finished, as a switch of its own.


APB registers
-------------

The registers follow APB3 on pclk with no wait states, except for the configuration write wait
above. Registers sit at the word addresses below, which are the register map of release 1.1. Any
other address, including one with ``paddr[1:0]`` not zero, is unmapped and answers with ``pslverr``
high and ``prdata`` 0, and a write there has no effect. This includes 0x02C and every address from
0x040 up, which stay unmapped as in release 1.0. A write to a read-only register is ignored without
error. Unused bits read 0.

CHANNEL_MASK0 to CHANNEL_MASK3 at 0x030 to 0x03C are new in release 1.1. Release 1.0 lacks them: in
release 1.0 these four addresses are unmapped and answer as above. Every other row of the map is the
same in both releases.

While ``presetn`` is low, and until its release has passed the APB side's reset synchronizer,
``pready`` is low and no transfer is accepted. An access that starts in the first cycle after
``presetn`` rises is held with ``pready`` low until then, and completes normally.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Fields (default)
   * - 0x000
     - ID
     - RO
     - [31:0] 0x524F4931
   * - 0x004
     - THRESHOLD
     - RW
     - [11:0] hit threshold (0x040)
   * - 0x008
     - FIR
     - RW
     - [7:0] c0 (0x40), [15:8] c1 (0x00), [23:16] c2 (0x00), each signed
   * - 0x00C
     - COINC
     - RW
     - [1:0] R (1), [6:4] T (1), [11:8] PRE (4), [15:12] POST (4)
   * - 0x010
     - STATUS
     - RO
     - [3:0] in step, one bit per group, [4] timer locked
   * - 0x014
     - STEP_LOST
     - RO
     - [7:0] group 0, [15:8] group 1, [23:16] group 2, [31:24] group 3, step-lost counts
   * - 0x018
     - PRIM_DROP
     - RO
     - [15:0] primitives dropped, all groups
   * - 0x01C
     - DESC_DROP
     - RO
     - [15:0] descriptors dropped on a full queue, [31:16] descriptors dropped for age
   * - 0x020
     - ORDER_ERR
     - RO
     - [15:0] channel order errors, all groups
   * - 0x024
     - IRQ_STATUS
     - W1C
     - [0] step lost, [1] primitive drop, [2] descriptor drop, [3] order error (0)
   * - 0x028
     - IRQ_ENABLE
     - RW
     - [3:0] one enable per IRQ_STATUS bit (0)
   * - 0x030
     - CHANNEL_MASK0
     - RW
     - [31:0] bit i masks channel i (0), release 1.1 only
   * - 0x034
     - CHANNEL_MASK1
     - RW
     - [31:0] bit i masks channel 32 + i (0), release 1.1 only
   * - 0x038
     - CHANNEL_MASK2
     - RW
     - [31:0] bit i masks channel 64 + i (0), release 1.1 only
   * - 0x03C
     - CHANNEL_MASK3
     - RW
     - [31:0] bit i masks channel 96 + i (0), release 1.1 only

R is the channel radius (0 turns windows off), T the time radius in periods, clamped to
(``MAP_DEPTH`` - 2) / 2, and PRE and POST the periods added before the first and after the last
coincident flag.

.. list-table:: CHANNEL_MASKg (g = 0 to 3), release 1.1
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Default
     - Field
   * - [31:0]
     - 0
     - bit i masks channel 32g + i, which is local channel i of group g. 1 masks the channel and 0
       leaves it unmasked.

.. list-table:: Channels of the mask registers
   :header-rows: 1
   :widths: 18 10 14 12 46

   * - Register
     - Address
     - Channels
     - Group
     - Configuration word bits
   * - CHANNEL_MASK0
     - 0x030
     - 0 to 31
     - 0
     - [80:49]
   * - CHANNEL_MASK1
     - 0x034
     - 32 to 63
     - 1
     - [112:81]
   * - CHANNEL_MASK2
     - 0x038
     - 64 to 95
     - 2
     - [144:113]
   * - CHANNEL_MASK3
     - 0x03C
     - 96 to 127
     - 3
     - [176:145]

The mask of a channel acts at the top only. Its hit flags are stored in the coincidence map as 0, so
it opens no window of its own and is nobody's neighbour, and its primitives are discarded as they
enter the readout merger and are not sent. Its partition still filters it, finds its hits and
buffers its samples, and its samples go out only inside a window of its own. A mask change does not
act on the flags already in the map at once, nor on descriptors already queued, dispatched or being
read. *fraser-roi specification*, Top units, gives the rules.

The counters live in the core, saturate, are cleared only by ``rst_n`` and are not cleared by a
read. STATUS and the counters are snapshots of the core, at most one round trip (10 pclk periods)
old. The registers that are read-write hold what software wrote, and the core uses them after the
next configuration transfer.

The configuration registers are THRESHOLD, FIR, COINC and, in release 1.1, CHANNEL_MASK0 to
CHANNEL_MASK3. They are written on pclk and cleared to their defaults by ``presetn``, and a read
returns what software wrote, not what the core uses. The next configuration transfer carries them
into the core as one word, which release 1.1 widens from 49 to 177 bits by the 128 mask bits in
[176:49]. Until the first transfer after ``rst_n`` completes, the core uses the defaults, which for
the mask means that no channel is masked. A CHANNEL_MASK write waits during a transfer and while
``rst_n`` is low, like the other configuration writes (see `Where requests meet`_).

.. list-table:: Configuration word
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Register
     - Field
   * - [11:0]
     - THRESHOLD
     - [11:0] hit threshold
   * - [19:12]
     - FIR
     - [7:0] c0
   * - [27:20]
     - FIR
     - [15:8] c1
   * - [35:28]
     - FIR
     - [23:16] c2
   * - [37:36]
     - COINC
     - [1:0] R
   * - [40:38]
     - COINC
     - [6:4] T
   * - [44:41]
     - COINC
     - [11:8] PRE
   * - [48:45]
     - COINC
     - [15:12] POST
   * - [80:49]
     - CHANNEL_MASK0
     - [31:0], channels 0 to 31, release 1.1 only
   * - [112:81]
     - CHANNEL_MASK1
     - [31:0], channels 32 to 63, release 1.1 only
   * - [144:113]
     - CHANNEL_MASK2
     - [31:0], channels 64 to 95, release 1.1 only
   * - [176:145]
     - CHANNEL_MASK3
     - [31:0], channels 96 to 127, release 1.1 only

Release 1.0's word is bits [48:0] above, with the same layout.

An IRQ_STATUS bit is set when a snapshot of its counters differs from the previous snapshot. Note
that a reset also changes a counter. After ``rst_n`` the first snapshot with a counter cleared from
a non-zero value sets its bit, and after ``presetn`` the first snapshot with a non-zero counter
does. ``irq`` is high when any IRQ_STATUS bit and its IRQ_ENABLE bit are both set (AND bit by bit, then OR), from a flop, and is low while
``presetn`` is low.


Ports in reset
--------------

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - While ``rst_n`` is low
     - While ``presetn`` is low
   * - ``adc*``
     - ignored, and after release until the memory clear ends
     - taken as usual
   * - ``prim_*``, ``wave_*``
     - valid low
     - as usual
   * - APB
     - configuration writes (CHANNEL_MASK0 to CHANNEL_MASK3 included) wait, all else as usual
     - ``pready`` low, nothing accepted
   * - ``irq``
     - as usual
     - low
   * - boundary streams
     - empty, valid and ready low
     - as usual
