..
   ===========================================================================
   design_review.rst    Review findings on the Camden-MRC plan
   ===========================================================================

##########################
Camden-MRC design review
##########################

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the same two documents.
The clock gate at the root of the lane array, added after the freeze, was
reviewed in the same way from the requirements and the specification
(findings 16 to 20). The snapshot drop and stale rules, the fine timing
step and the synchronized core side of the link restart were reviewed in the
same way (findings 21 to 24).
Each finding below is a case worked against the plan as it then stood. The
fix is in the specification, and the last column names the testbench run or
flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - All 16 channels burst together at the full link rate. Bursts served
       one at a time take about 21,000 cycles, and withholding credits for
       that long would have left the power-virus run a third idle.
     - High
     - Receive credits reflect only receive FIFO space, which the sample path
       drains at the full rate. A burst whose samples age out is reported.
     - ``workload``: a word is accepted on every link cycle after start-up,
       and soft bits and overrun events are checked against the model.
   * - 2
     - Two channels close their snapshots in one instant. The second finishes
       about 2,600 cycles after closing, yet a figure counted from take-up
       would print 1,310 and pass.
     - High
     - The snapshot stays open until take-up (E+32 to E+45), and the figure
       comes from a run in which every burst is taken up as it closes.
     - ``staggered``: every frozen event is not queued and within 1,500
       cycles, and the run prints ``FIGURE train_cycles``.
   * - 3
     - With the receive FIFO full and the host at zero credits, a core reset
       empties both FIFO sides without a pop, so no credit returns and the
       link stays dead. A flush in mid-packet joins two packets.
     - High
     - Either link reset restarts the link: words dropped, ``rx_credit`` and
       ``tx_valid`` low, then 32 credits returned, transmit credit zeroed and
       framing restarted at a header.
     - ``resets``: each reset alone in mid-packet, with the FIFO full and
       with credits in flight, and an access in the first cycle after release.
   * - 4
     - A board pulses the link and core resets but not ``trst_n``. A
       ``test_mode`` flop that powers up at 1 feeds both trees from an idle
       ``tck``.
     - High
     - All three resets are asserted together at power-up, as the
       integration notes require.
     - Four-state simulation after reset, and ``resets`` from a random start.
   * - 5
     - Peak-search state at other addresses needs a second access per sample,
       256 accesses per 204 cycles on a single-port macro.
     - Medium
     - The previous symbol is kept as an 8-bit phase, which frees 11 bits of
       the history word for the peak-search state.
     - Assertion on the detector input queue in every run.
   * - 6
     - The first detection comes from an antenna 16 samples ahead of the
       strongest and another lags it by 16. Closing 16 samples after the
       first detection misses the end of the late antenna's sequence.
     - Medium
     - The alignment window reaches E+32, so the snapshot closes no earlier
       than the end of instant E+32.
     - ``edges``: antennas at -16 and +16 samples, checked against the model.
   * - 7
     - 18,200 cells in a 300 um lane channel are 84% dense before the tree,
       and the bands summed to more than the core height.
     - Medium
     - Lane channel about 550 um, south band about 300 um, north band about
       250 um, set from the placed density at RTL freeze.
     - Floorplan check of placed density by band, and the placement record.
   * - 8
     - Without a full-adder cell a 16 by 8 multiplier is about 400 cells, so
       32 of them exceed the 12,000 cells planned for the array.
     - Medium
     - Only lanes 0 to 3 carry 16 by 8 multipliers. The array is estimated at
       13,600 cells, and ``LANES`` is set from the first synthesis.
     - First synthesis count by unit in the run records.
   * - 9
     - The locked cell ceiling of 66,000 with a ratio of 1.5 passes a netlist
       of 99,000 cells.
     - Medium
     - None. The ceiling is set on purpose at twice the estimate, and the
       planned size is held by the count by unit and the fixed outline.
     - Synthesis count in every run record.
   * - 10
     - A stream scores 12, 15 and 13 at three successive samples. With the
       peak state kept per phase, each phase sees only scores one symbol
       apart, so the first phase over the threshold can win and the timing
       phase is off by one or two samples.
     - Medium
     - The peak state belongs to the stream. Each sample reads it from the
       word of the previous phase and writes it with its own phase, which
       costs a second read of ``u_hist1`` within the same three-cycle slot.
     - Model check of detection instants, and the soft bits of every
       full-rate run, which depend on the chosen timing phase.
   * - 11
     - The host grants two words of transmit credit in the first two link
       cycles after releasing ``rst_link_n``. The chip zeroes its count at
       its later internal release, so both pulses are lost and the chip
       never transmits.
     - High
     - The chip sends its first ``rx_credit`` only once its transmit credit
       counter counts, and the host sends no ``tx_credit`` before it.
     - ``resets``: transmit traffic resumes after each restart with the
       host's full grant.
   * - 12
     - In the power virus all bursts after the second are dropped whole, so
       the combiner, detector and transmit path are idle and IR is signed
       off on a light load.
     - High
     - Late bursts are still trained and combined from the oldest sample
       held, and the lost symbols are reported in one overrun event.
     - ``workload``: soft bits of every late burst are checked against the
       model and the losses against the events.
   * - 13
     - In scan capture ``tck`` drives both trees through separate muxes, and
       no sign-off mode times paths between them. A link flop feeding a core
       flop through 0.5 ns of logic captures the new value if the core tree
       arrives 1 ns later.
     - High
     - A fourth sign-off mode, ``capture``, with ``test_mode`` 1 and
       ``scan_en`` 0, times setup and hold between the two trees.
     - Sign-off timing in mode ``capture`` at both corners.
   * - 14
     - The host withholds ``tx_credit`` while 16 channels are combined and
       the transmit FIFO fills in two symbols. A register read that waits
       for room would stall the receive side.
     - Medium
     - The receive side never waits. Two FIFO words are kept for the one
       pending response, events wait in a queue, and soft-bit packets that
       find no room are dropped whole and counted.
     - ``config``: a read is answered and ``SOFT_DROPPED`` counts with the
       host's credit withheld.
   * - 15
     - A co-channel aircraft 12 dB stronger on one antenna hides the
       sequence there, yet total power picks that antenna as the reference,
       so alignment and training follow the interferer.
     - Medium
     - The reference is the strongest of the antennas whose own detector
       found the sequence, and its own peak instant places the windows.
     - ``cochannel``: soft bits against the model, and hard-bit errors under
       the case's bar.
   * - 16
     - After a core reset the array gate closes. If the tree stage had moved
       a free leaf or hung an SRAM clock pin on a net below the gate, that
       SRAM or those registers would get no edge until the next job, and
       MBIST after the reset would fail.
     - High
     - The tree stage moves a leaf or gate input only onto a net of the
       free tree, and hangs the SRAM clock pins only there. Both searches
       start at the clock mux and pass buffers alone, never a gate.
     - ``make mbist-final`` on the final netlist, and the sign-off's gate
       simulation of every bench run on it.
   * - 17
     - With the array idle until the first take-up, a virus power averaged
       over the whole workload run would fall below that of alignment and
       training back to back.
     - Medium
     - The virus power is taken from the first take-up to the last freeze
       before a burst ends, as the specification now states.
     - Sign-off power and IR over the workload's ``virus_start_ns`` to
       ``virus_end_ns`` window.
   * - 18
     - The text claimed that every array input is constant while idle, yet
       host writes, grants and job fields change then. The claim could not
       be tested as written.
     - Low
     - The rule is restated: every register below the gate loads only under
       a sequencer control that is low while idle, or from inputs that the
       sequencer holds while idle. Step and pass count are sampled at
       take-up on the free clock.
     - ``make lane-gate``: the gated copy against one with the enable held
       high, every output in every cycle and every array register at every
       take-up.
   * - 19
     - The enable was given by reasons, so "four cycles after idle" and
       "after reset release" could each be read two ways, and a test
       written to one reading fails a design built to the other.
     - Low
     - The enable is given once as an expression, with a table of cycles
       counted from take-up, the last freeze cycle and the reset
       synchronizer's release.
     - ``make lane-gate``: the gated clock against that table in every
       cycle.
   * - 20
     - Scan shift in mid-job replaces the sequencer's state, and nothing
       said how the chip returns to function, so the gate could stay open
       with no job.
     - Low
     - The interface specification requires ``test_mode`` to be cleared and
       both core and link resets pulsed before functional use, because every
       ``tck`` edge in test mode clocks the core and link registers with the
       SRAM enables held off.
     - ``testmode``: test mode in a burst's sync sequence without a shift,
       and the burst trained and combined after it.
   * - 21
     - A link restart now reaches the core side two ``clk_core`` cycles
       after the pin, while the link side clears its FIFO pointers at once.
       A Gray pointer cleared in several bits could be caught wrongly by the
       core's pointer synchronizer and make the receive FIFO look full of
       old words.
     - Medium
     - No change. The core reads its FIFO flags from registers behind the
       pointer synchronizers, so a wrongly caught pointer reaches the core
       logic one edge after the restart synchronizer has asserted the core
       side.
     - No simulation: zero-delay simulation cannot catch a pointer wrongly.
       Run 23's record traces the restart from the pin to each register.
   * - 22
     - In those two core cycles the core can still write events and soft
       bits into the transmit FIFO, which the restart then empties, so they
       are lost and counted nowhere, against a text that said they wait or
       are counted.
     - Medium
     - The design specification, section 6, states the loss in those two
       cycles and lists what the link restart clears and keeps.
     - Not covered: the ``resets`` run restarts the link with no burst in
       progress.
   * - 23
     - With all 16 channels bursting together at the real-time rate, the
       last burst is frozen by E+41 with its oldest sample at E-19 (M = E-3
       and a delay of -16), which is 60 instants, exactly the delay-line
       limit. The text gave E-16 and called the margin wide.
     - Low
     - The bound and its margin of about 2,500 cycles are stated, with the
       loss of first symbols at 5 or more passes.
     - ``edges`` with delays of -16 and +16, and ``workload`` for the age
       rule under overload.
   * - 24
     - The fine timing clamp and the stale test compare 8-bit instant
       indices, a channel can stay closed for more than 127 instants at
       7 passes, and the last dropped instant survived a core reset in one
       reading. Two readers could build different chips.
     - Low
     - Both comparisons are stated as signed 8-bit differences, samples are
       dropped from E+45 until the freeze however long that takes, the
       dropped instant is cleared by a core reset, and stale bursts count
       in ``OVERRUNS`` and ``LOST_SYMBOLS``.
     - ``rebursts``: second bursts over written and dropped instants, and a
       stale burst's overrun event.
