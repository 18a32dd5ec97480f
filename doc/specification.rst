..
   ===========================================================================
   specification.rst    Camden-MRC design specification
   ===========================================================================

###############################
Camden-MRC design specification
###############################

1. Design
=========

Camden-MRC combines four VDL Mode 2 antenna receivers into one soft-decision
stream per channel. Channelized baseband for 16 channels from each of four
antennas arrives over one host link. A shared burst detector finds the
16-symbol synchronization sequence on every stream. Snapshot buffers hold each
antenna's burst start. An array of complex multiply-accumulate lanes first
aligns every antenna in delay to the strongest one that detected the burst,
and then trains four combining weights by normalized LMS over the
synchronization sequence. Per-antenna delay lines carry the live burst
through the frozen weights, and a differential 8PSK detector returns three
soft bits per symbol per channel on the return stream of the link.

The chip is one flat hardened level, ``camden``, with its pad ring, on IHP
SG13G2. The top module ``camden`` holds the pads, the clock muxes and the reset
synchronizers, and instantiates ``camden_core``.

The ports, packets and registers are given in the interface specification.
The pad list, the power-up sequence and the host protocol are given in the
integration notes.

2. Rates and formats
====================

The main rates follow from the core clock, which is 11,520 times the symbol
rate.

=============================  ===============================================
Quantity                       Value
=============================  ===============================================
Core clock                     120.96 MHz, period 8.267 ns
Symbol rate                    10.5 ksymbol/s, 11,520 core cycles per symbol
Samples per symbol             4, so 2,880 core cycles per sample of a stream
Streams                        64 (16 channels by 4 antennas)
Link clock                     40.32 MHz, one 16-bit word per link cycle
Core cycles per link word      3
Sample instant at link rate    68 words, 204 core cycles
Real-time sample load          2.856 Mword/s with headers, 7.1% of the link
=============================  ===============================================

A sample is one link word with I in bits 15:8 and Q in bits 7:0, both two's
complement. A sample packet carries the 16 channels of one antenna at one
sample instant. The host sends the four antennas of an instant in antenna
order, so the instant index ``N`` (8 bits, modulo 256) advances at every
antenna-0 sample header, and every sample of that packet and of the three
that follow carries the same ``N``.

The sample path accepts the full link rate, one word per link cycle, which
is the power-virus rate (14 times real time). Receive credits reflect only
free space in the receive FIFO, and the sample path always drains it at the
full rate, so the chip never throttles the host.

3. Units
========

The core is built from the units below. The plan's cell counts were
estimates with 8 lanes, and the last column gives the synthesized counts of
run 07, without the synthesis buffers and before scan. Run 08 kept that
synthesis. ``lane_seq`` holds the lane array.

===============  ==========  =====================================================  ======  =============
Unit             Clock       Function                                               Plan    Run 07
===============  ==========  =====================================================  ======  =============
``link_rx``      link, core  Pad registers, 32-word asynchronous FIFO, credit       1,400   1,835
``link_tx``      core, link  32-word asynchronous FIFO, pad registers, credit       1,300   1,898
``pkt_parse``    core        Sample and configuration packets, sample slots         800     339
``cfg_regs``     core        Control, thresholds, step size, counters, ID           1,000   864
``pkt_build``    core        Soft-bit packets, read responses and events            900     859
``burst_det``    core        Phase, differential symbols, correlation, peak         2,600   3,074
``snap_ctl``     core        Snapshot writes, channel windows, take-up queue        1,800   2,814
``lane_array``   core        ``LANES`` complex multiply-accumulate lanes            13,600  with lane_seq
``lane_seq``     core        Power, alignment, timing and NLMS schedule             1,800   34,128
``weight_bank``  core        Frozen weights, delays and anchors of 16 channels      2,400   6,917
``delay_ctl``    core        Delay-line writes and aligned reads                    1,000   481
``combiner``     core        Four-antenna combine of the live burst                 1,300   3,065
``d8psk_det``    core        Differential detection and three soft bits             1,000   2,208
``mbist``        core        March C- controller and one collar per SRAM            1,700   1,241
``jtag_tap``     test        IEEE 1149.1 TAP, instruction and data registers        500     287
glue             all         Pads, clock muxes, reset synchronizers, SRAM wrappers  300     570
Total                                                                               33,400  60,580
===============  ==========  =====================================================  ======  =============

The kit has no full-adder cell, so its multipliers are large. Synthesis
maps them with Booth encoding and a Kogge-Stone final adder, which took the
16x8 product of a training lane from 6.59 to 4.94 ns at the slow corner and
took 4,164 cells off ``lane_seq``. The lane array and its sequencer still
take 34,128 cells against an estimate of 15,400, about twice, and they hold
most of the excess over the plan. ``LANES`` stays at 8, the least that
meets the burst latency (section 7).

The size of the design is compared with the plan and the limits below.

==========================================  ======  ==================
Count                                       Cells   Source
==========================================  ======  ==================
Plan, sum of the unit estimates             33,400  Table above
After synthesis, buffers included           66,393  Run 08 sign-off
After synthesis, by unit without buffers    60,580  Run 07, table above
Size check count, buffers and ties aside    60,516  Run 08 sign-off
Planned cells in the locked limits          66,000  Locked limits
Size check bar, 1.5 times the limits        99,000  Locked limits
==========================================  ======  ==================

The synthesized netlist is about twice the plan and lies above the 66,000
of the locked limits, which were set at twice the plan's round figure of
33,000. The size check allows 1.5 times that figure and passes in run 08's
sign-off.

4. Memories
===========

Eight single-port kit SRAMs are used, each behind a wrapper that registers
its read data beside the macro and ties ``A_DLY`` high.

================  ===================================  ==================================  ==================================
Instance          Macro                                Holds                               Address, word
================  ===================================  ==================================  ==================================
``u_snap0..3``    RM_IHPSG13_1P_512x64_c2_bm_bist      Antenna a, 128 samples a channel    {channel, t[6:2]}, 4 samples
``u_dly0``        RM_IHPSG13_1P_512x64_c2_bm_bist      Antennas 0 and 1, 64 samples each   {channel, t[5:1]}, 2 by 2 samples
``u_dly1``        RM_IHPSG13_1P_512x64_c2_bm_bist      Antennas 2 and 3, 64 samples each   {channel, t[5:1]}, 2 by 2 samples
``u_hist0``       RM_IHPSG13_1P_512x32_c2_bm_bist      History bits 31:0                   {0, stream, phase}
``u_hist1``       RM_IHPSG13_1P_512x32_c2_bm_bist      History bits 63:32                  {0, stream, phase}
================  ===================================  ==================================  ==================================

In a snapshot word, sample ``t`` lies in bits ``16*t[1:0] +: 16``. In a delay
line word, antenna ``a`` and sample ``t`` lie in bits
``16*(2*a[0] + t[0]) +: 16``. Samples are written one at a time with the bit
mask, so no packing registers are needed. The stream number is
``{antenna, channel}`` and the phase is ``t[1:0]``. The upper half of each
history macro is spare.

The history word of one stream and phase is laid out as follows.

===========  ========================================================
Bits         Field
===========  ========================================================
7:0          Phase of the previous symbol at this timing phase
52:8         Last 15 differential symbols, entry j at ``8+3j``, newest j=0
63:53        Peak-search state of the stream (in ``u_hist1``)
===========  ========================================================

The peak-search state belongs to the stream, not to one phase. Sample ``t``
reads it from the word of phase ``t-1`` and writes it into the word of phase
``t``, together with that phase's history. A sample therefore costs one read
and one write of ``u_hist0``, and two reads and one write of ``u_hist1``, which
is exactly one three-cycle sample slot.

The access load at the full link rate is given below, in accesses per core
cycle while that memory's antenna or stream is on the link.

==================  =======  ======================  =====
Memory              Writes   Reads                   Total
==================  =======  ======================  =====
Snapshot            0.33     up to 0.67 in training  1.00
Delay line          0.33     0.10                    0.43
History 0           0.33     0.33                    0.67
History 1           0.33     0.67                    1.00
==================  =======  ======================  =====

The SRAM clock-to-output is 6.4 to 6.6 ns at the slow corner, so every read
data bit goes straight into a register beside the macro, with no logic in
front of it. Writes from the sample path have priority at every macro. A read
request from the lane sequencer or the combiner is granted in any cycle
without a write, and its data is valid two cycles after the grant.

5. Signal processing
====================

This section defines every computation bit-exactly. The reference model
implements it, and the testbench compares soft bits against the model.
Arithmetic is on two's complement integers. ``>>>`` is an arithmetic right
shift (floor), ``satN`` clamps to the range of N-bit two's complement, and
indices of instants are modulo 256.

5.1 Constants
-------------

The synchronization sequence is given as differential symbol indices
``SYNC[0..15]``. Symbol index k is a phase change of k times 45 degrees, and
``SYNC[0]`` is the change from the symbol before the sequence.

::

    SYNC = 0 3 2 4 0 1 6 4 1 7 2 5 6 5 7 3

The Gray mapping of a phase change k to bits (b2 b1 b0) is 0:000, 1:001,
2:011, 3:010, 4:110, 5:111, 6:101, 7:100.

The training constellation point of index j is ``CONST[j]``, (I, Q)::

    CONST = (64,0) (45,45) (0,64) (-45,45) (-64,0) (-45,-45) (0,-64) (45,-45)

The CORDIC angle table, in units of 1/4096 of a turn, is::

    ATAN = 512 302 160 81 41 20 10 5 3 1

5.2 Burst detector
------------------

Each sample (I, Q) of stream s at instant t and phase p = t[1:0] is handled
in one sample slot.

Phase. If I < 0, then (x, y) = (-16*I, -16*Q) and base = 2048, else
(x, y) = (16*I, 16*Q) and base = 0, on 15-bit signed values. z = 0. For
i = 0 to 9: if y >= 0, then (x, y, z) = (x + (y >>> i), y - (x >>> i),
z + ATAN[i]), else (x - (y >>> i), y + (x >>> i), z - ATAN[i]). The phase is
``theta = ((base + z + 8) mod 4096) >> 4``, 8 bits.

Differential symbol. ``d = ((theta - prev + 16) mod 256) >> 5``, where prev
is bits 7:0 of the history word.

Score. With history entries h[0..14],
``score = (d == SYNC[15]) + sum over j of (h[j] == SYNC[14-j])``, 0 to 16.
The new history is h'[0] = d, h'[j] = h[j-1] for j = 1 to 14, and
prev' = theta.

Peak search. The state read from phase p-1 has fields active (bit 0),
count (bits 3:1), best (bits 8:4) and pos (bits 10:9).

* Inactive, count > 0: count decrements (hold-off), nothing else.
* Inactive, count = 0: if score >= THRESHOLD and the detector is enabled,
  the state becomes active, count 0, best = score, pos 0.
* Active: c = count + 1. If score > best, then best = score and pos = c.
  If c = 3, the detector fires with peak instant ``m = t - 3 + pos``, and the
  state becomes inactive with count 7. Otherwise count = c.

For the first 64 instants after a core reset (instants 0 to 63, counting
the first instant after the reset as 0) the detector is blanked: the state
read is taken as zero, the state written is zero, and it never fires, so the
undefined contents of the history macros at power-up cannot raise a
detection. A burst with M below 79 after a core reset reads snapshot words
from before the reset, so its weights and soft bits are undefined.

A detection carries (antenna, channel, m). The detector's input queue holds
four samples, and an assertion holds it within that depth.

5.3 Snapshot windows
--------------------

Each channel has a state: idle, open, ready, closed, training or live.

* Idle: the first detection on the channel from any antenna opens it. Its
  peak instant is E, the detection's antenna is marked, and its offset
  ``o_a = m_a - E + 3`` is kept (6 bits).
* Open or ready: a detection from an unmarked antenna whose instant of
  firing is at most E+31 marks that antenna and keeps its offset. Later or
  repeated detections are ignored.
* At the end of instant E+32 (when the instant index passes it) the channel
  becomes ready and joins the take-up queue.
* A ready channel is closed when the lane sequencer takes it up, or at the
  end of instant E+45 at the latest.
* Training: the lane sequencer works on the channel.
* Live: the weights are frozen and the combiner works on the channel.
  Detections are ignored until the combiner ends the burst, and the channel
  then returns to idle.

Every sample is written to the slot of its instant modulo 128, except that a
closed or training channel keeps its window E-82 to E+45. From the end of
instant E+45 until the weights are frozen, its samples are dropped, because
their slots hold that window. At the
real-time rate every burst is frozen well before E+46, so no sample is
dropped.

For each channel the chip keeps the last instant H whose samples it dropped,
and forgets it 128 instants later or at a core reset. A burst that opens with
H at E-82 or later, judged on the signed 8-bit difference ``H - (E - 82)``,
would read slots that were never written. Such a burst is stale. It is trained
and frozen as usual, but it is never combined, and it ends at its first
combiner visit with an overrun event whose value has bit 15 set and a count of
``BURST_LEN`` (at least 1), which ``OVERRUNS`` and ``LOST_SYMBOLS`` count like
any other overrun (section 5.7).

The take-up queue is served in the order in which channels became ready, and
channels that become ready at the same instant are queued by channel number.
The longest queue, counting channels that wait and not the one in training,
is kept in ``QUEUE_MAX``.

5.4 Reference antenna
---------------------

For each antenna, the power over its sync window is
``P_a = sum over n of (I^2 + Q^2)`` with n from m_a-63 to m_a for a marked
antenna, and from E-63 to E for an unmarked one. The reference r is the
marked antenna of largest P_a, the lowest index winning a tie. Only antennas
whose own detector found the sequence can be the reference, and the window
of the reference places alignment and training. Write ``M = m_r``.

The burst power is ``Pb = (P_0 + P_1 + P_2 + P_3) >> 6`` and
``pshift = floor(log2(Pb))``, or 0 when Pb = 0. The sum needs 24 bits,
because four windows of (-128, -128) give 2^23, with Pb = 2^17 and
pshift = 17.

5.5 Alignment and fine timing
-----------------------------

Every antenna b other than r is correlated against r at 33 lags L from -16
to +16::

    C_b(L) = sum for n = M-63 .. M of conj(x_r[n]) * x_b[n + L]

with 24-bit real and imaginary sums. The metric is ``|Re C| + |Im C|``. The
delay d_b is the lag of the largest metric, the lowest lag winning a tie.
The reference has d_r = 0. Delays are kept as 6-bit signed values.

Fine timing then sets the anchor A, the instant of the last sync symbol that
training and combining use. The detector keeps the first of equal scores,
and at a good signal-to-noise ratio two or three neighbouring samples reach
the top score, so M often lies one sample before the sample nearest the
symbol centre. Each antenna is correlated with the training points s_k of
section 5.6 at its own delay, at the offsets f = 0 and f = 1::

    C_a(f) = sum for k = 0 .. 15 of x_a[M - 60 + 4k + d_a + f] * conj(s_k)
    T(f)   = sum over a of (|Re C_a(f)| + |Im C_a(f)|)

with 24-bit real and imaginary sums. The anchor is ``A = M + 1`` when
T(1) > T(0) and ``M + 1 + dmax <= E + 32``, where dmax is the largest of the
four delays, and ``A = M`` otherwise, so a tie keeps M. The comparison is
taken on the signed 8-bit difference ``M + 1 + dmax - E``, so it holds across
the wrap of the instant index. The second condition
keeps every training sample within the instants that the snapshot holds at
take-up. No anchor before M is tried, because the detector seldom places M
after the nearest sample, and the two offsets of the four antennas fill the
eight lanes in one pass.

5.6 NLMS training
-----------------

The training symbols are k = 0 to 15 at instants ``t_k = A - 60 + 4k``. The
sample of antenna a for symbol k is ``x_a = x_a[t_k + d_a]`` from its
snapshot. The desired point is ``s_k = CONST[D_k]`` with
``D_k = (SYNC[0] + ... + SYNC[k]) mod 8``.

The four weights w_a are 16-bit complex and start at zero. For each of
``PASSES`` passes and each k in order::

    Y   = sum over a of w_a * x_a                       (exact)
    y   = sat16((Y + 2048) >>> 12)                      (each part)
    e   = sat16(s_k - y)
    es  = sat16((e << 16) >>> (STEP + pshift))          (each part)
    u_a = es * conj(x_a)
    w_a = sat16(w_a + ((u_a + 8) >>> 4))                (each part)

Each update returns within 7 core cycles, so the next symbol uses the new
weights. An assertion in the lane sequencer holds every update to 7 cycles.
The frozen weights are ``W_a = sat12((w_a + 8) >>> 4)``.

The step is normalized by ``2^pshift``, which lies between Pb/2 and Pb, so
the effective step is about 0.6 to 1.25 at ``STEP`` 1. At ``STEP`` 0 it can
exceed 2 and the loop can diverge, so ``STEP`` must be at least 1. From zero
weights the error after the second pass is a few LSB on the target of 64,
and the third pass adds little.

5.7 Combining and soft bits
---------------------------

Data symbol j of a live burst (j = 1 to ``BURST_LEN``) lies at instant
``A + 4j``, and symbol 0 is the last sync symbol, its differential reference.
The combined point of symbol j is::

    z_j = sat12((sum over a of W_a * x_a[A + 4j + d_a] + 128) >>> 8)

with samples from the delay lines. The differential product
``v = z_j * conj(z_{j-1})`` is rotated by 22.5 degrees::

    ar = (Re v * 473 - Im v * 196) >>> 9
    aq = (Re v * 196 + Im v * 473) >>> 9

and the soft bits, positive for a one, are::

    soft2 = clamp((-aq) >>> 9, -15, 15)
    soft1 = clamp((-ar) >>> 9, -15, 15)
    soft0 = clamp((|aq| - |ar|) >>> 9, -15, 15)

Symbol j is ready once every sample it needs has been written, that is when
``N >= A + 4j + dmax + 1``, where dmin and dmax are the least and the
largest of the four delays. A sample at instant t is read only while
``N - t <= 60``. The age of a burst is judged at the instant N in which its
weights are frozen. Its first symbol is the least j >= 1 whose oldest sample
``A + 4(j-1) + dmin`` meets that age, and the symbols before it are lost.
Ages and readiness are differences of 8-bit instant indices, and a symbol is
ready only while ``N - (A + 4j + dmax)`` lies between 1 and 127. A
burst with lost symbols is reported by one overrun event carrying the count,
and a burst whose every symbol is lost ends at once. Late bursts are still
trained and combined, which keeps the combiner and the delay lines at their
full access rate under overload. A stale burst (section 5.3) is trained but
not combined.

6. Clocks, resets and modes
===========================

The chip has three clocks, each from its own pad.

============  ==========  ====================  ===================================
Clock         Frequency   Setup uncertainty     Domain
============  ==========  ====================  ===================================
``clk_core``  120.96 MHz  0.248 ns              Datapath, SRAMs, MBIST
``clk_link``  40.32 MHz   0.744 ns              Pad registers and FIFO sides
``tck``       20 MHz      1.5 ns                TAP, every register in scan shift
============  ==========  ====================  ===================================

Hold uncertainty is 50 ps for every clock. The core and link domains are
asynchronous to each other and to ``tck``. In test mode a clock mux at the root
of each of the core and link trees selects ``tck``.

Each reset pin asserts asynchronously and is released through a two-stage
synchronizer in its domain. The core side of a link restart is the exception.
``rst_link_n`` reaches it through a two-stage synchronizer on ``clk_core``, so
it asserts and releases on a core clock edge two cycles after the pin. This is
needed because registers on the core reset alone take inputs from registers
that the restart clears, and an asynchronous assertion could catch them in
mid-update. The resets act as follows.

================  ============================================================
Reset             Effect
================  ============================================================
``rst_core_n``    Resets the core domain, and restarts the link
``rst_link_n``    Restarts the link, and leaves the core datapath running
``trst_n``        Resets the TAP, which clears ``test_mode`` and the MBIST enable
================  ============================================================

A link restart empties both link FIFOs. While ``rst_core_n`` or ``rst_link_n``
is asserted, receive words are dropped and ``rx_credit`` and ``tx_valid`` are
held low. At release the transmit credit count is zero, framing restarts at a
header in ``pkt_parse`` and ``link_tx``, and the full receive credit of 32
words is returned as 32 pulses of ``rx_credit``. The first ``rx_credit`` pulse
is sent only once the transmit credit counter counts, and the host must send
no ``tx_credit`` before it sees that pulse. Samples of a sample packet cut
short by a link restart are discarded with the rest of the receive FIFO, and
the core's buffers keep the instants already taken in. A link restart drops
every read response that has not left the chip. While it is asserted, the
transmit FIFO has no room, so soft-bit packets are dropped and counted in
``SOFT_DROPPED``, and events wait in their queue (interface specification,
section 2.3). In the two core cycles between the pin and the core side, the
core can still take words from the receive FIFO and write packets to the
transmit FIFO, and such packets are lost with the FIFO's contents and not
counted.

The link restart clears the link FIFOs, the framing and register access of
``pkt_parse``, the pending response of ``pkt_build`` and the receive overflow
flag. It keeps the configuration, the instant index, the detector, the
snapshots and the bursts in progress.

The minimum length of each reset is 8 link cycles (200 ns). This covers the
two synchronizer stages of the slowest domain that the reset clears and the
emptying of both FIFOs. At power-up all three resets must be asserted
together, so that ``test_mode`` and the MBIST enable start at 0. In test mode
the synchronizers are bypassed so that the tester controls the resets.

The sign-off modes set ``test_mode``, ``scan_en`` and the MBIST enable by case
analysis.

===========  =============  ===========  ==============  ===============================
Mode         ``test_mode``  ``scan_en``  MBIST enable    Clocks
===========  =============  ===========  ==============  ===============================
``func``     0              0            0               ``clk_core``, ``clk_link``, ``tck``
``mbist``    0              0            1               ``clk_core``, ``clk_link``, ``tck``
``shift``    1              1            0               ``tck`` alone
``capture``  1              0            0               ``tck`` alone
===========  =============  ===========  ==============  ===============================

The capture mode times the scan capture cycle, in which ``tck`` drives the core
and link trees through their muxes and paths between the two trees are
synchronous.

The lane array is clocked only while the sequencer has work. One clock gate,
``u_array_gate`` in ``lane_seq``, stands at the root of the tree that clocks
the whole lane array, including the lanes' own operand and weight gates, and
the sequencer's registers that have no reset (the readout metric and peak,
the anchor and step shift, and the NLMS sums and error). The sequencer's
state, fetch, stream buffer and job registers stay on the free clock. The
gate's enable is::

    array_enable = job_take | (state != S_IDLE) | (array_drain != 0)

where ``state`` is the sequencer state and S_IDLE its idle state, and
``array_drain`` is a 3-bit count that the synchronized core reset ``rst_n``
sets to 4, that is loaded with 4 at every clock edge at which the state is
not idle, and that counts down by one at every other edge until it reaches
0. The gate is latch-based, so an enable that is high in a cycle passes the
clock edge at the end of that cycle. With T the take-up cycle and F the last
freeze cycle (the cycle of the ``weight_bank`` write, after which the state is
idle), the enable is high in the cycles below.

========================================  ================================================
Situation                                 Cycles with the enable high
========================================  ================================================
One job                                   T to F + 4
Jobs back to back (next take-up F + 1)    Every cycle from the first T to the last F + 4
Core reset                                Every cycle with ``rst_n`` low, then X to X + 3
========================================  ================================================

X is the first cycle with ``rst_n`` high after a reset, which comes two edges
after the ``rst_core_n`` pin is released. At the end of T the array loads
nothing that the job uses: the first lane control of the power pass is
asserted no earlier than T + 5, once the first snapshot words have landed.
Every register below the gate either loads only under a sequencer control
that is low while the state is idle, or loads in every cycle from inputs
that the sequencer holds constant while idle (the stream words, the error
and the lane controls). The step and pass count are sampled into the job
bank at take-up, on the free clock. The array registers therefore reach the
values that a free-running clock would leave in them within three edges of
F, and the fourth open cycle is margin, so each job starts from the same
array state as with a free clock. A take-up in F + 1 to F + 4 finds the gate
open, and one after F + 4 opens it in T. The weight loop of 7 cycles lies
between T and F, in which every edge passes, so it is unchanged.

In scan shift the test enable holds the gate open, as for every other gate.
A core reset in mid-job returns the sequencer to idle, and the gate follows
the reset row above. A link reset or a TAP reset leaves the lane array
running. While the MBIST enable is set, BIST owns every SRAM and functional
results are undefined, but the sequencer keeps its schedule, so the gate
opens and closes with it as above.

The power-virus power is taken over the workload's window from the first
take-up to the last freeze before a burst ends, in which the lane array runs
alignment and training back to back. Before the first take-up, the array is
idle and its clock stopped.

7. Budgets
==========

**Host link.** Input and output delays are 16.1 ns of the 24.801 ns link
period, timed against the ``clk_link`` pad. An output has
24.801 - 16.1 - 0.744 = 7.957 ns for the clock pad, the tree, clock to output
and the output pad. The pad takes about 4.1 ns into 10 pF at the slow corner,
which leaves about 3.4 ns for the clock path. The link clock insertion is
held to 2.5 ns at the slow corner, and input hold (2 ns) then limits it to
about 1.9 ns at the fast corner.

**Snapshot window.** The reference may lag or lead the other antennas by up
to 16 samples. A detection that fires after the first can still peak up to
3 instants before E, so E-3 <= M <= E+16. Alignment reads instants M-79 to
M+16, which lie within E-82 to E+32. Training reads no instant after
A+dmax, which the rule of section 5.5 holds within E+32. When that rule keeps
A at M, the unused metric T(1) may have read E+33, which the snapshot need
not hold. The snapshot therefore closes no earlier than the end of E+32 and
no later than the end of E+45, when instant E-82 would be overwritten. A
reference that peaks outside this range lies outside the specified spread of
the antennas, and its alignment may then use samples older than the window.

**Burst latency.** At 8 lanes a burst finishes alignment, fine timing and
training within 1,500 core cycles of its snapshot closing. The cycles are
spent as follows.

==============================================================  ======
Step                                                            Cycles
==============================================================  ======
Power of the four antennas, 32 steps of two samples, lanes 0-7     42
Reference from the powers                                           8
Alignment, 13 passes of 64 samples plus fill                      890
Delays from the peaks, weights cleared                             10
Fine timing, 16 steps of one word, lanes 0-7, plus readout         50
First NLMS samples                                                  6
NLMS, 3 passes of 16 symbols at 7 cycles                          336
Weights written to ``weight_bank``                                  4
Total                                                           1,346
==============================================================  ======

Each further pass adds 112 cycles, so PASSES 4 takes at most about 1,458
cycles and PASSES 5 about 1,570, over the budget. The bench runs at 3
passes measure at most 1,343 cycles from take-up to frozen weights, and the
``staggered`` run, at PASSES 4, measures 1,451.

The power pass takes two samples of each antenna a step, the first on lanes
0-3 and the second on lanes 4-7, and each antenna's power is the sum of its
two lanes. The 99 antenna and lag pairs are dealt to the lanes in order of
antenna and lag, 8 to a pass, with the reference sample broadcast and each
antenna's samples shifted along the lanes. A pass within one antenna moves
its chain by two samples a step while it fills, so it fills in 4 steps and
takes 67. A pass that spans two antennas fills each segment from its own
stream and takes 69 or 70. The lanes are read two a cycle, so the next pass
can start after four reads. Fine timing takes one word of each antenna a
step, offset 0 on lanes 0-3 and offset 1 on lanes 4-7. Each snapshot stream
holds three words. At 7
lanes alignment alone takes 15 passes, which brings the total to about
1,500 cycles at 3 passes, and the power pass and fine timing need eight
lanes, so ``LANES`` is never set below 8.

**Delay lines.** The oldest sample that combining needs is A+dmin >= E-19. At
the real-time rate with all 16 channels bursting together at 3 passes, the
last burst is frozen about 21,500 core cycles after the end of E+32, which is
within E+40, so its oldest sample is at most 60 instants old and every symbol
is kept. The margin to the end of E+41 is about 4,400 core cycles at 3
passes, about 2,600 at 4 and about 800 at 5, and at 6 or more passes the
last of them can lose their first symbols even at the real-time rate. At the
full link rate, bursts that wait in the take-up queue lose their first symbols
by the rule of section 5.7.

8. Floorplan
============

The core is sized at RTL freeze so that cells and macros fill 53% of it, and
the outline is then fixed. Utilization counts standard cells (without fill,
tap or decap) and macros over the core area, on the placed design with scan
flops and before the clock tree.

The outline is derived from the synthesis of run 07 and is fixed at RTL
freeze. The macros take 1,060,054 um2. The standard cells take 934,991 um2
after synthesis. Scan flops add 134,338 um2 and the tie cells that
placement gives every tied pin add 55,535 um2, and the buffers that the
kit's fanout limit of 8 needs are allowed for by 6% on the sum, which gives
1,192,356 um2 at placement. At 53% the core needs 4,249,831 um2, a square of
2,062 um. Each side of the die adds a core margin of 50 um, 180 um of pad,
70 um of bond pad and 70 um to the seal ring, so the die is 2,802 um square.
The placed utilization of run 07 is 52.4%. The outline below is fixed from
RTL freeze on and does not grow.

==================  ==========  ===========================================
Outline             Side (um)   Corners (um)
==================  ==========  ===========================================
Die                 2,802       (0, 0) to (2,802, 2,802)
Core                2,062       (370, 370) to (2,432, 2,432), on the row grid
==================  ==========  ===========================================

Data enters at the south-west and leaves at the north-east. The macros stand
in four rows, and every macro faces its pins to the logic that uses them. The
rows are listed from the south edge of the core.

==================  ==========================================================
Band                Contents
==================  ==========================================================
South edge          ``u_hist0``, ``u_hist1``, pins up, right of the south-west corner
South band          ``link_rx``, ``pkt_parse``, ``burst_det``, ``cfg_regs``, MBIST controller
Lower snapshot row  ``u_snap2``, ``u_snap3``, pins up
Lane channel        ``lane_array``, ``lane_seq``, ``snap_ctl``, ``weight_bank``
Upper snapshot row  ``u_snap0``, ``u_snap1``, pins down
North band          ``delay_ctl``, ``combiner``, ``d8psk_det``, ``pkt_build``, ``link_tx``
North edge          ``u_dly0``, ``u_dly1``, pins down
==================  ==========================================================

The snapshot and delay rows leave a 60 um gap between their two macros. The
sample stream and the weight writes cross the rows through these gaps, and
the wide SRAM buses stay beside their macros. Macros keep a 20 um halo, and
over the macros only Metal5 carries signals.

The lanes are placed in one row across the middle of the lane channel, 300
um tall, in lane order from west to east, so that samples shift between
neighbours. Each lane is fenced for global placement into a box whose width
follows its cell area at a density of 0.62 (about 307 um for a training
lane and 153 um for an alignment lane). A lane left free was split across a
snapshot row or pulled flat along the SRAM pin edges, and its product nets
then ran round the macros. The fences are removed after global placement,
so repair and clock buffers are legalized where they are inserted. The
weight bank and the snapshot control are placed freely.

The core ring and grid are on TopMetal1 (vertical) and TopMetal2
(horizontal), fed by the 12 core supply pads. Metal1 rails join TopMetal1
through via stacks. Each SRAM's Metal4 supply pins are strapped on Metal5
and joined to TopMetal1. Parallel TopMetal2 lines over 5 um wide keep 5 um
apart.

The grid's sizes are given below. TopMetal2 carries no vias down to the
rails, so its straps were widened from 8 to 12 um when clock buffers in the
middle of the lane channel came 2.6% over the clock-cell bar below (run 10),
at no cost to signal routing. That left the worst rail drop unchanged (run
11). OpenROAD's own analysis of run 12's placement put most of the lane
channel's drop on the Metal1 rails between two via stacks of one net, so
the TopMetal1 straps, which carry the stacks, were halved in width and in
pitch. The metal and the routing that the stacks take stay as they were.
The worst drop in that analysis fell by about half on both rails, and the
sign-off drop by 14% (run 13), which cleared the clock-cell hot spots.

==========  =====================  ==========  ===============================
Layer       Use                    Width (um)  Pitch of one net (um)
==========  =====================  ==========  ===============================
Metal1      Rails on every row     0.44        row pitch
Metal5      Over the SRAMs         2.0         30, joined to TopMetal1
TopMetal1   Vertical straps        4.0         50, offset 30
TopMetal2   Horizontal straps      12.0        100, offset 30
Ring        TopMetal1, TopMetal2   10.0        two rings, 6 um apart
==========  =====================  ==========  ===============================

The static IR drop on each rail must stay within 2% of the 1.2 V supply
(24 mV) at 1.25 times the power of the power-virus run. Static drop is linear
in the load current, so the sign-off limit at the measured virus power is
1.6%.

A hot spot is a part of the grid that uses more than half of this budget,
which is low enough to be found and mended with added straps while the limit
still holds. The drop is taken at every supply pin and scaled to 1.25 times
the virus power. Tiles lie on a 50 um grid from the die origin, half the
100 um pitch of one net's TopMetal2 straps, so a tile resolves the rise
between two of them. The clock cells are the tree builder's ``clkbuf`` buffers and every
cell that drives a clock net. A clock cell is held to half a tile's allowance
over both rails together, because droop on one clock branch becomes skew that
timing sign-off at ideal rails does not see. The two kinds of hot spot are
defined below.

==========  ============================================  ==========
Hot spot    Drop at 1.25 times the virus power            Exceeds
==========  ============================================  ==========
Tile        Worst drop on either rail in a 50 um tile     1%, 12 mV
Clock cell  VDD drop plus VSS rise at the cell's pins     1%, 12 mV
==========  ============================================  ==========

The ``clk_core`` tree is built band by band, so that no branch of the free
tree crosses a macro row. The clock mux stands in the south band below the
middle gap of the snapshot rows. Its loads are split at the middle of each
snapshot row into the south band, the lane channel and the north band, and
each band gets a tap buffer at the centre of its loads with a tree of its
own. A trunk of buf_16 repeaters, at most 400 um apart, runs from the mux
through the gap to each tap. Each clock gate is moved beforehand to the centre of its registers in the
band that holds most of them. A gate with at least eight registers in
another band gets a copy there, on the same clock, enable and test enable,
which takes those registers (each of the 16 weight bank gates clocks about
half its registers in the lane channel and half in the north band). One
tree over the whole core drew the tree builder's inner nets across the
snapshot rows (303 nets in run 11), a register in the south band clocked
from the lane channel had 373 ps of clock-pin slew (run 12), and the weight
bank's gated trees across the upper snapshot row had up to 351 ps (run 13).

The gate at the root of the lane array clocks about 1,800 registers, and its
tree is as deep as its band's free tree. It therefore hangs on the lane
channel's tap itself, beside the roots of the tap's own trees, and so does
any gate above 512 registers. The tree builder builds every gated net from
its own gate and every band from its tap in one call, and the clock nets then
get one electrical repair, since a repair after balancing would undo it.

The free trees are then balanced against the gated trees' insertion delay,
from the leaves up. At every net, from the deepest level to the taps, each
buffer or gate that it drives, and the group of registers that it drives
itself, is a child. A child whose registers arrive earlier than those of
the latest child by more than 0.05 ns gets buf_2 stages (0.11 ns each at
the slow corner) in front of it, so every subtree arrives at one time
before its parent is balanced. The bands are then brought to one mean by
buf_16 stages at the head of the early trunks, to within 0.06 ns. Each clock
gate and each leaf buffer of the free tree whose registers still miss the
median by more than 0.08 ns has its input moved to a free-tree net within
200 um whose arrival brings them to it, in three rounds. Before that, each
tree buffer or gate with a load across an SRAM from it moves to the nearest
point within 200 um, outside every halo, from which fewer of its loads lie
across a macro. SRAM clock pins, the BIST clock pins with them, are hung on
the free register tree 0.1 to 0.3 ns ahead of the register mean, to help
the read path, or on the nearest free-tree net in arrival where no net
within 300 um falls in that window. The searches for leaf moves and SRAM
clock nets start at the clock mux and pass buffers alone, never a gate, so
no free load comes to hang below a gate. The levels and the bands are
balanced once more after the SRAM clock pins are hung. ``tck`` enters at
the north edge beside the TAP.

In shift and capture the link ports are timed against ``tck`` at the link
port registers, which ``tck`` reaches through the port tree, and ``tdi``,
``tms`` and ``tdo`` at the TAP registers. The TAP registers are clocked
straight from the ``tck`` pad, ahead of the chip's other ``tck`` registers,
because ``tdo`` leaves on the falling edge of ``tck`` with 10 ns of its
half period for the clock, the register and the output pad. A TAP delayed
toward the skew bar of the mean (1.5 ns) left ``tdo`` 0.98 ns short at
global route (run 11), so the TAP registers are listed in the sign-off configuration
as clocked apart for pin timing, and their ports are timed at the pin. The
link port registers are held to the bar.

Each link port register and its test mux are placed beside their pad, so
the long wire lies inside the link domain. A balanced tree for all four
edges would make every link register late, so the 38 port registers have a
tree of their own. It starts at a copy of the link clock mux (same inputs
and select) beside the ``clk_link`` pad and reaches one leaf buffer per
group of at most eight registers along a pad side, each through its own
chain of buf_16 repeaters at most 400 um apart. Shorter chains are padded
to the stage count of the longest, which keeps the port registers within
the skew bar of their mean. The rest of the link domain has the tree
builder's tree from the original mux.

9. Test
=======

Full scan uses 16 chains, balanced, with ``rx_data[i]`` as scan input i and
``tx_data[i]`` as scan output i, and lockup latches where a chain changes
domain. Chain i starts on the receive register of ``rx_data[i]`` and ends on
the transmit register of ``tx_data[i]``, so that every link port register
of the test clock is on the port tree beside its pad. Between them the
core flops are dealt by bands from south to north and west to east, and the
other link flops by angle around the die. TAP registers and the first stage of each synchronizer are left out
of the chains. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with
``scan_en`` on the test enable. SRAM enables are held off in test mode.

The TAP has IDCODE, BYPASS, SCAN_MODE, MBIST_RUN and MBIST_STATUS, and no
boundary-scan register. MBIST runs March C- on all eight SRAMs at once at the
core clock through their BIST ports, in about 5,200 cycles, and reports done
and one fail flag per SRAM.

10. Unit boundaries
===================

Every unit runs on the core clock ``clk`` with the core reset ``rst_n`` unless
stated. ``restart_n`` is the link restart in the core domain. A unit that
gates clocks also takes ``scan_en``, and a unit that owns SRAM ports takes
``test_mode``. Buses are listed with their widths. Pulses are one cycle long.

The SRAM wrappers are instantiated in ``camden_core`` under the names of
section 4. A unit that uses a memory drives its functional port (``men``,
``wen``, ``ren``, ``addr``, ``din``, ``bm``) and reads ``dout``, which is valid
two cycles after the access. ``mbist`` drives the BIST port of all eight.

10.1 Sample bus
---------------

``pkt_parse`` issues at most one sample every three cycles.

==================  =====  ===================================================
Signal              Width  Meaning
==================  =====  ===================================================
``smp_valid``       1      Pulse, one sample
``smp_antenna``     2      Antenna
``smp_channel``     4      Channel
``smp_instant``     8      Instant index N of the sample
``smp_i``           8      I
``smp_q``           8      Q
``instant``         8      Current instant index, advanced at each antenna-0 header
``instant_tick``    1      Pulse when ``instant`` advances
==================  =====  ===================================================

10.2 Unit ports
---------------

The units connect as listed. A name in the form ``a0..a3`` is four ports.

``burst_det``: sample bus in; history SRAM ports of ``u_hist0`` and
``u_hist1``; ``cfg_enable``, ``cfg_threshold[4:0]``; out ``det_valid``,
``det_antenna[1:0]``, ``det_channel[3:0]``, ``det_peak[7:0]``,
``det_fire[7:0]`` (instant of firing).

``snap_ctl``: sample bus in; detection in; snapshot SRAM ports of
``u_snap0..3``; read port for the lane sequencer ``snap_rd_req[3:0]``,
``snap_rd_addr0..3[8:0]``, ``snap_rd_gnt[3:0]``, ``snap_rd_data0..3[63:0]``
(a read is taken in a cycle with both request and grant high, and its data
is valid two cycles later; the grant comes from a flop and is high in every
cycle without a write to that macro); job out ``job_valid``,
``job_channel[3:0]``, ``job_e[7:0]``, ``job_mask[3:0]``,
``job_offset0..3[5:0]``, ``job_queued`` (closed before take-up), in
``job_take``; ``train_done``, ``train_channel[3:0]`` in (training ended,
channel live); ``burst_end``, ``burst_end_channel[3:0]`` in;
``queue_max[4:0]`` out.

``lane_seq`` and ``lane_array``: job and snapshot read port as above;
``cfg_step[2:0]``, ``cfg_passes[2:0]``; out to ``weight_bank``
``wb_valid``, ``wb_channel[3:0]``, ``wb_weight0..3[23:0]`` ({I, Q}, 12 bits
each), ``wb_delay0..3[5:0]``, ``wb_anchor[7:0]`` (A), and ``train_done``,
``train_channel[3:0]``; event out ``ev_frozen``, ``ev_frozen_channel[3:0]``,
``ev_frozen_cycles[15:0]`` (take-up to freeze), ``ev_frozen_queued``.

``weight_bank``: the write port above; read port for the combiner
``wb_rd_channel[3:0]`` with the channel's ``live``, weights, delays and
anchor two cycles later, from flops; ``wb_live[15:0]`` out; ``wb_end``,
``wb_end_channel[3:0]`` in (burst ended, channel no longer live).

``delay_ctl``: sample bus in; delay SRAM ports of ``u_dly0``, ``u_dly1``;
read port ``dl_rd_req``, ``dl_rd_antenna[1:0]``, ``dl_rd_channel[3:0]``,
``dl_rd_instant[7:0]``, ``dl_rd_gnt``, ``dl_rd_data[15:0]`` (valid two
cycles after the grant).

``combiner``: ``instant``; ``weight_bank`` read port; delay read port;
``cfg_burst_len[7:0]``; out ``sym_valid``, ``sym_channel[3:0]``,
``sym_index[7:0]``, ``sym_prev[23:0]``, ``sym_curr[23:0]`` (z_{j-1} and z_j,
{I, Q} 12 bits each); ``wb_end``, ``wb_end_channel[3:0]``; event out
``ev_overrun``, ``ev_overrun_channel[3:0]``, ``ev_overrun_lost[7:0]``.

``d8psk_det``: the symbol bus in; out ``soft_valid``,
``soft_channel[3:0]``, ``soft_index[7:0]``, ``soft_bits[14:0]``.

``pkt_parse``: receive FIFO read side ``rxf_valid``, ``rxf_data[15:0]``,
``rxf_last``, ``rxf_pop``; sample bus out; configuration out
``cfg_wr``, ``cfg_rd``, ``cfg_addr[7:0]``, ``cfg_wdata[15:0]``; error event
out ``ev_error``, ``ev_error_code[7:0]``; ``read_pending`` in.

``cfg_regs``: configuration in; ``cfg_rdata[15:0]``, ``cfg_unknown`` out on
the cycle after ``cfg_rd``; the control fields out; counter pulses in from
the units.

``pkt_build``: soft bits, read data and events in; transmit FIFO write side
``txf_write``, ``txf_data[15:0]``, ``txf_last``, ``txf_free[5:0]``;
``read_pending`` out; ``soft_dropped`` and ``events_lost`` pulses out.

``mbist``: ``mbist_enable`` (synchronized into the core domain); BIST ports
of the eight SRAM wrappers; ``mbist_done``, ``mbist_fail[7:0]`` out.

``jtag_tap``: ``tck``, ``tms``, ``tdi``, ``trst_n``; ``tdo``, ``tdo_enable``;
``test_mode``, ``mbist_enable`` out; ``mbist_done``, ``mbist_fail[7:0]`` in
(synchronized into ``tck``).
