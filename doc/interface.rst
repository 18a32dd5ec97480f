..
   ===========================================================================
   interface.rst    Camden-MRC ports, packets and registers
   ===========================================================================

##################################
Camden-MRC interface specification
##################################

1. Ports
========

The chip has 48 signal pads. Every link signal is timed against the
``clk_link`` pad, system-synchronous.

==============  ===  =====  ====================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================
``rx_data``     in   16     Receive word; scan inputs 15:0 in test mode
``rx_valid``    in   1      Receive word valid
``rx_last``     in   1      Last word of a receive packet
``rx_credit``   out  1      One pulse per free receive FIFO word
``tx_data``     out  16     Transmit word; scan outputs 15:0 in test mode
``tx_valid``    out  1      Transmit word valid
``tx_last``     out  1      Last word of a transmit packet
``tx_credit``   in   1      One pulse per word of host buffer granted
``clk_core``    in   1      Core clock, 120.96 MHz
``clk_link``    in   1      Link clock, 40.32 MHz
``tck``         in   1      Test clock, 20 MHz
``rst_core_n``  in   1      Core reset, active low
``rst_link_n``  in   1      Link reset, active low
``trst_n``      in   1      TAP reset, active low
``tms``         in   1      TAP mode select
``tdi``         in   1      TAP data in
``tdo``         out  1      TAP data out, changes on the falling edge of ``tck``
``scan_en``     in   1      Scan shift enable
==============  ===  =====  ====================================================

2. Link protocol
================

A word moves in each direction on a link cycle with ``valid`` high. Each
direction uses one credit per word. The chip returns one ``rx_credit`` pulse
for each receive FIFO word that it frees, and 32 at every link restart. The
host returns one ``tx_credit`` pulse for each word of its buffer that it
frees, and grants its whole buffer at every link restart once it has seen the
first ``rx_credit`` pulse. A word sent by the host without a credit is
dropped when the receive FIFO is full, and the sticky ``RX_OVERFLOW`` status
bit is set.

2.1 Receive packets
-------------------

Bits 15:14 of a header give its type.

======  ========  ====================================================
Type    Packet    Header fields and words
======  ========  ====================================================
``00``  Sample    13:12 antenna; then 16 sample words, channel 0 first
``01``  Write     7:0 address; then one data word
``10``  Read      7:0 address; no further word
``11``  Reserved  Dropped to its last word, error 3
======  ========  ====================================================

Bits not named are zero, and the chip ignores them. ``rx_last`` marks the
last word of each packet. The instant index is 0 for the first sample packet
after a core reset, and a link restart keeps it. The cases of a malformed
packet are handled as follows, and each raises an error event with the code
given and increments ``ERRORS``. A packet with two faults raises both events
in the order of its words. A sample header that carries ``last`` gives (0, 0)
on all 16 channels.

=============================================  ============================================  ====
Case                                           Outcome                                       Code
=============================================  ============================================  ====
Sample packet with ``last`` before channel 15  Remaining channels of the instant get (0, 0)  1
Packet longer than its type allows             Performed, extra words dropped to ``last``    2
Reserved type                                  Packet dropped                                3
Write with ``last`` on its header              Ignored, error 4 alone                        4
Write to an unknown or read-only address       Ignored                                       5
Read while a read response is pending          Ignored, no response                          6
=============================================  ============================================  ====

A read is pending from its header until its response enters the transmit
FIFO.

2.2 Transmit packets
--------------------

======  =========  ==============================================================================
Type    Packet     Words
======  =========  ==============================================================================
``00``  Soft bits  Header 13:10 channel, 7:0 symbol j; data 14:10 soft2, 9:5 soft1, 4:0 soft0
``01``  Response   Header 13 unknown address, 7:0 address; data the register value (0 if unknown)
``10``  Event      Header 13:10 channel, 9:8 code; data the value
======  =========  ==============================================================================

Every transmit packet is two words, with ``tx_last`` on the second. Soft bits
are two's complement, positive for a one. The events are listed below.

====  =======  =====================================================================================================
Code  Event    Value
====  =======  =====================================================================================================
0     Frozen   Bit 15 queued (closed before take-up); 14:0 cycles from take-up to freeze
1     Overrun  Bit 15 stale snapshot (design specification, section 5.3); 7:0 symbols lost at the start of the burst
2     Error    Error code of section 2.1 (channel field 0)
====  =======  =====================================================================================================

2.3 Transmit ordering and room
------------------------------

The receive side never waits for the transmit side. A response, an event and
a soft-bit packet that are ready in one cycle are written to the transmit
FIFO in that order of priority. Two words of the FIFO are reserved for the
one response that may be pending. An event waits in a four-entry queue until
it fits, and an event that finds that queue full is lost and counted in
``EVENTS_LOST``. A soft-bit packet that finds fewer than four free words is
dropped whole and counted in ``SOFT_DROPPED``. Two soft-bit packets can wait
for their turn, and a third that arrives while two wait is dropped and
counted the same way. Events that arrive in one cycle enter the queue in the
order frozen, overrun, error. Packets are never interleaved. The transmit
credit count saturates at 255, so a host buffer of more than 255 words is
only partly used.

3. Registers
============

Registers are 16 bits. Counters saturate at 0xFFFF, and a write of any value
to a counter clears it. A write takes effect on the cycle after its data word
is parsed, so a read that follows a write returns the written value. When a
unit increments a counter in the cycle that a read samples it, the read
returns the value before the increment. A write and an increment in one
cycle leave the counter at zero.

=======  ================  =======  ======  ==============================================================
Address  Name              Access   Reset   Function
=======  ================  =======  ======  ==============================================================
0x00     ``ID``            RO       0xCD02  Identification
0x01     ``CONTROL``       RW       0x0001  Bit 0 detector enable
0x02     ``THRESHOLD``     RW       14      Bits 4:0 detection score threshold, 1 to 16
0x03     ``STEP``          RW       1       Bits 2:0 NLMS step exponent
0x04     ``PASSES``        RW       3       Bits 2:0 NLMS passes, 1 to 4
0x05     ``BURST_LEN``     RW       32      Bits 7:0 data symbols per burst, 1 to 255
0x06     ``STATUS``        RO       0       Bit 0 ``RX_OVERFLOW``, sticky until the next link restart
0x08     ``BURSTS``        Counter  0       Bursts taken up for training
0x09     ``OVERRUNS``      Counter  0       Bursts with lost symbols
0x0A     ``LOST_SYMBOLS``  Counter  0       Symbols lost
0x0B     ``SOFT_DROPPED``  Counter  0       Soft-bit packets dropped for lack of room
0x0C     ``ERRORS``        Counter  0       Error events
0x0D     ``EVENTS_LOST``   Counter  0       Events lost with the event queue full
0x0E     ``QUEUE_MAX``     Counter  0       Longest take-up queue
0x0F     ``TRAIN_MAX``     Counter  0       Longest take-up to freeze, core cycles
=======  ================  =======  ======  ==============================================================

A value written outside a field's range is stored as written in the field's
bits. THRESHOLD 0 behaves as 1, PASSES 0 as 1 and BURST_LEN 0 as 1. PASSES 5
to 7 run that many passes, which takes longer than the burst latency of the
design specification, section 7. Bits outside a register's fields read 0. A
new BURST_LEN applies at once to live bursts, and a burst already past it
ends after its next symbol.

4. Shared resources
===================

Requests that can meet on one address or resource resolve as below.

===========================================  ==================================================================================
Requests                                     Outcome
===========================================  ==================================================================================
Write and read of one register               Packets are handled in arrival order; the read returns the written value
Two snapshots becoming ready in one instant  Queued by channel number
Snapshot write and lane-array read           A read never uses a sample written after its channel closed; write first at the macro
Delay-line write and combiner read           Write first; the read waits for a free cycle
Functional access and BIST access            BIST owns every SRAM while MBIST is enabled; functional results are then undefined
Detection on a channel in training or live   Ignored
Detection on an open channel, same antenna   Ignored after the first
Event and soft bits with the FIFO short      Section 2.3
===========================================  ==================================================================================

5. Test access port
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register. IDCODE is selected after reset.

============  ======  ===========  ================================================
Instruction   Code    Data bits    Function
============  ======  ===========  ================================================
IDCODE        0001    32           0x1C4D0FFF
SCAN_MODE     0010    1            Update sets ``test_mode``
MBIST_RUN     0011    1            Update sets the MBIST enable; a rise starts March C-
MBIST_STATUS  0100    9            Capture {fail[7:0], done}
BYPASS        1111    1            Bypass; every other code selects it too
============  ======  ===========  ================================================

Test-Logic-Reset also clears ``test_mode`` and the MBIST enable. A March
run's results are kept until the next rise of the enable or a core reset,
and a fall of the enable in mid-run aborts the run with done left at 0.

The fail bits are in SRAM order ``u_snap0..3``, ``u_dly0``, ``u_dly1``,
``u_hist0``, ``u_hist1`` from bit 1 of the captured value. A March run reads
and writes every word of every SRAM, so the SRAM contents are undefined
after it. The MBIST enable must be cleared and ``rst_core_n`` pulsed before
functional use. While ``test_mode`` is set, every ``tck`` edge clocks the
core and link registers with the SRAM enables held off, so a job in flight
is lost. After ``test_mode`` is cleared, ``rst_core_n`` and ``rst_link_n``
must be pulsed before functional use. In functional use ``scan_en`` must be
held at 0, because it drives the scan enable of every flop and the test
enable of every clock gate directly.
