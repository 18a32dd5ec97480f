..
   ===========================================================================
   integration.rst    Camden-MRC chip and board integration notes
   ===========================================================================

##############################
Camden-MRC integration notes
##############################

Camden-MRC is one flat chip, ``camden``, on IHP SG13G2, with a ring of 72
pads on a die of 2,802 um square. It takes channelized baseband of 16
channels from four antennas over one host link on ``clk_link``, combines
them on ``clk_core`` at 120.96 MHz and returns soft bits over the same
link. A JTAG TAP on ``tck`` sets scan test and runs the memory BIST. The
ports, packets and registers are given in the interface specification.

The measured figures are those of run 26 unless a table or sentence names
another source. Run 26 built main's RTL (commit d6e1f97) with main's flow
(commit d43aa4c), its placement at 8 threads and the later stages at 12.
Beside the mends of run 23 (snapshot samples kept while a channel trains,
stale bursts reported, fine timing of every burst to M or M+1, a link
restart asserted on a ``clk_core`` edge, the detector's stage1 registers
scanned), its RTL keeps every burst within 1,500 cycles at PASSES 4 and
sums the burst power over 24 bits. The figures come from run 26's sign-off
run and the project's own checks on it. A figure that run 26 did not
measure is given as run 23's or release 1.2's (run 19e) and is named as
such.

Run 26 is not a release. Release 1.2 (commit 8f86175, run 19e) remains the
current release. Releases 1.2, 1.1 (run 18) and 1.0 (run 16) are compared
in section 5. Run 26 is not signed off, and the open items are listed in
section 8.


1. Pads
=======

The pads stand 18 to a side at a pitch of 118 um. Each has a 70 um bond pad
whose centre lies 105 um inside the die edge. Position 1 is at 398 um and
position 18 at 2,404 um along the side, counted west to east on the south
and north sides and south to north on the west and east sides. The
assignment below is that of run 18's layout.

====  ===========  ================  ================  ================  ================
Pos   Centre (um)  South             West              East              North
====  ===========  ================  ================  ================  ================
1     398          ``rx_data[0]``    IOVDD             IOVDD             ``trst_n``
2     516          ``rx_data[1]``    ``rx_data[5]``    ``tx_valid``      ``tms``
3     634          ``rx_data[2]``    ``rx_data[6]``    ``tx_last``       ``tdi``
4     752          ``rx_data[3]``    ``rx_data[7]``    ``tx_data[15]``   ``tck``
5     870          ``rx_data[4]``    ``rx_data[8]``    IOVSS             ``tdo``
6     988          IOVDD             ``rx_data[9]``    ``tx_data[14]``   VDD
7     1,106        ``tx_credit``     ``rx_data[10]``   ``tx_data[13]``   VSS
8     1,224        IOVSS             ``rx_data[11]``   ``tx_data[12]``   IOVDD
9     1,342        VDD               VDD               VDD               VDD
10    1,460        VSS               VSS               VSS               VSS
11    1,578        ``rst_core_n``    ``clk_link``      ``tx_data[11]``   ``rx_credit``
12    1,696        ``rst_link_n``    ``rx_data[12]``   ``tx_data[10]``   IOVSS
13    1,814        ``scan_en``       ``rx_data[13]``   IOVDD             ``tx_data[0]``
14    1,932        IOVDD             ``rx_data[14]``   ``tx_data[9]``    ``tx_data[1]``
15    2,050        ``clk_core``      ``rx_data[15]``   ``tx_data[8]``    ``tx_data[2]``
16    2,168        VDD               ``rx_valid``      ``tx_data[7]``    ``tx_data[3]``
17    2,286        VSS               ``rx_last``       ``tx_data[6]``    ``tx_data[4]``
18    2,404        IOVSS             IOVSS             IOVSS             ``tx_data[5]``
====  ===========  ================  ================  ================  ================

Link inputs enter on the west and south sides and link outputs leave on the
east and north sides. A VDD and VSS pair stands at the centre of every side,
and the south and north sides carry a second pair. The supply pads are
counted by side as follows.

======  =======  ===========  ===============
Side    Signals  VDD and VSS  IOVDD and IOVSS
======  =======  ===========  ===============
South   10       4            4
West    14       2            2
East    12       2            4
North   12       4            2
Total   48       12           12
======  =======  ===========  ===============

The core supply nets are VDD and VSS, and the pad ring's are IOVDD and
IOVSS. The sign-off corners take VDD at 1.08, 1.2 and 1.32 V and the pad
ring at 3.0, 3.3 and 3.6 V (slow, typical and fast). The pad cells are the
kit's, as listed below.

=======================  ==================================  =====
Cell                     Use                                 Count
=======================  ==================================  =====
``sg13g2_IOPadIn``       Every input, clocks and resets too  28
``sg13g2_IOPadOut30mA``  Every output, ``tdo`` too           20
``sg13g2_IOPadVdd``      Core supply VDD                     6
``sg13g2_IOPadVss``      Core ground VSS                     6
``sg13g2_IOPadIOVdd``    Pad ring supply IOVDD               6
``sg13g2_IOPadIOVss``    Pad ring ground IOVSS               6
``sg13g2_Corner``        Ring corners                        4
``bondpad_70x70``        Bond pad on every pad               72
=======================  ==================================  =====

Every input must be driven by the board. ``scan_en`` must be held low
outside scan test. On a board without a JTAG connection ``trst_n`` can be
held low, which keeps ``test_mode`` and the MBIST enable at 0. ``tdo`` is a
plain output and is driven at all times, never left floating.

2. Port timing
==============

2.1 Host link
-------------

Every link signal is timed against the ``clk_link`` pin, system-synchronous.
A receive input may change no earlier than 2.0 ns after the rising edge of
``clk_link`` at the chip's pin and is valid no later than 16.1 ns after it.
The host needs the chip's outputs 16.1 ns before the next rising edge, into
a board load of 10 pF, and no hold time after it. The budget is derived in
the design specification, section 7. The worst slack of run 23 against it
is given below, in modes ``func`` and ``mbist``, which give the same
figures. The figures of this section are the sign-off command's timing of
run 23, on its own extraction at each corner.

=======================  =============  ===================  ====================
Check                    Budget         Slow corner          Fast corner
=======================  =============  ===================  ====================
Input setup              16.1 ns        +4.820 ns            +6.660 ns
Input hold               2.0 ns         +2.603 ns            +2.221 ns
Output setup, 10 pF      16.1 ns        +0.363 ns            +4.680 ns
Output hold              0 ns           +6.228 ns            +2.384 ns
=======================  =============  ===================  ====================

The inputs are ``rx_data``, ``rx_valid``, ``rx_last`` and ``tx_credit``, and
the worst of them is ``rx_data[12]`` for setup and ``tx_credit`` for hold.
The outputs are ``tx_data``, ``tx_valid``, ``tx_last`` and ``rx_credit``.
The worst output for setup is ``tx_data[2]`` at the slow corner
(``tx_data[0]`` at the fast corner). It reaches its pin 7.594 ns after the
clock edge at the slow corner, 4.337 ns of it in the output pad into 10 pF.
The worst for hold is ``tx_valid``.

The 38 link port registers have a clock tree of their own from the
``clk_link`` pad. Its insertion is budgeted at 2.5 ns at the slow corner and
1.9 ns at the fast corner, where input hold limits it (design specification,
section 7). The sign-off also holds each port register within 3% of the
period (0.744 ns) of the mean clock arrival of the link domain. The budgets
and run 23's figures are given below, as the sign-off command measured them
in ``func`` and ``mbist``.

===========================================  ==================  ==================
Item                                         Slow corner         Fast corner
===========================================  ==================  ==================
Insertion budget at the port registers       2.5 ns              1.9 ns
Port register farthest from the mean         2.164 ns            0.894 ns
Mean arrival over the link domain            2.541 ns            1.050 ns
Port skew of ``clk_link``                    0.376 ns            0.156 ns
Port skew of ``clk_link``, bar               0.744 ns            0.744 ns
===========================================  ==================  ==================

The port register farthest from the mean is ``tx_data[14]`` at the slow
corner and ``tx_data[3]`` at the fast corner. The flow's own report of run 23
clocks the latest port register 2.542 ns after the pin at the slow corner
(0.937 ns at the fast corner), over the plan's 2.5 ns. The port budgets above
hold with it, with +0.363 ns to spare at the outputs.

2.2 JTAG and scan ports
-----------------------

The JTAG ports are timed against the ``tck`` pin in every mode. ``tdo``
changes on the falling edge of ``tck``. In scan shift the link pads carry
the scan chains and are timed against ``tck`` as well. The budgets and the
worst slack of run 23's sign-off are given below.

==================  ======  =================  ==============================================
Ports               Mode    Budget             Run 23, worst
==================  ======  =================  ==============================================
``tms``, ``tdi``    all     in 2.0 to 20.0 ns  setup +27.281 ns (slow), hold met
``tdo``             all     out 0 to 15.0 ns   setup +1.019 ns (slow), hold +27.460 ns (fast)
``rx_data``         shift   in 2.0 to 20.0 ns  setup +26.350 ns (slow), hold +1.082 ns (slow)
``tx_data``         shift   out 0 to 20.0 ns   setup +19.620 ns (slow), hold +3.031 ns (fast)
``scan_en``         test    static             held by case analysis
==================  ======  =================  ==============================================

The scan input hold of +1.082 ns is at ``rx_data[15]`` at the slow corner
(+1.482 ns at the fast corner). In mode ``capture`` the link inputs hold by
+1.513 ns (``tx_credit``, slow corner) and the outputs by +2.916 ns
(``tx_valid``, fast corner). The sign-off keeps the worst path of
each endpoint, and at the TAP registers that path starts inside the chip,
so the hold of ``tms`` and ``tdi`` is met with a margin that this table does
not give. The TAP registers are clocked straight from the ``tck`` pad,
ahead of the other ``tck`` registers, because ``tdo`` leaves on the falling
edge with 10 ns of the half period for the clock, the register and the pad.
They are listed in the sign-off configuration as clocked apart for pin
timing, and the 38 link port registers lie within 0.952 ns of the mean
``tck`` arrival in shift and capture (bar 1.5 ns), since the core tree that
``tck`` drives in test mode reaches its registers 4.155 ns after the pin on
average at the slow corner. ``scan_en`` is changed
only while ``tck`` is stopped, so it has no hold relation. The reset pins
assert asynchronously in every mode.

3. Clocks
=========

The chip has three clocks, each from its own pad. The constraints give each
clock the frequency and uncertainties below, with a duty cycle of 50%.

============  ==========  =========  =================  ================
Clock         Frequency   Period     Setup uncertainty  Hold uncertainty
============  ==========  =========  =================  ================
``clk_core``  120.96 MHz  8.267 ns   0.248 ns           50 ps
``clk_link``  40.32 MHz   24.801 ns  0.744 ns           50 ps
``tck``       20 MHz      50.0 ns    1.5 ns             50 ps
============  ==========  =========  =================  ================

Each clock must be within 100 ppm of its frequency. The setup uncertainty is
3% of each period. The sign-off times every tree propagated from its pin, with
5% early and late derates on cells and wires, so the insertion, skew and
on-chip variation of the trees are not drawn from the uncertainty. The setup
uncertainty is left for the clock at the pin, and the integrator may spend all
of it on the period jitter of the source (the largest shortening of a single
period). ``tdo`` is launched on the falling edge of ``tck``, so a duty-cycle
error of ``tck`` also shortens its path, which has 1.019 ns to spare at the
slow corner. The hold uncertainty is a margin on the timer's result and is not
available for jitter, because a hold check compares two paths from one edge.
The skew between the host's clock and the ``clk_link`` pin lies outside the
chip, since the link budgets count from that pin, and the host must fit it and
the board flight time within its own 16.1 ns.

``clk_core`` and ``clk_link`` are asynchronous to each other and to
``tck``, and may come from separate sources. No phase relation between them
is assumed. Every signal between domains passes a two-stage synchronizer,
or a link FIFO whose Gray-coded pointers do. In test mode both clock muxes
select ``tck``, and ``clk_core`` and ``clk_link`` must then be held low.

On run 26 the ``clk_core`` tree reaches its 9,203 registers between 3.709
and 4.538 ns after the pin at the slow corner, by the flow's own
extraction, a spread of 0.829 ns (0.327 ns at the fast corner), and the
eight SRAM clock pins between 0.29 ns ahead of and 0.07 ns behind the
register mean. The latest registers are those of the snapshot channels'
``peak_clk`` trees (section 8). The lane
array's clock stops while the lanes have no job (design specification,
section 6), which no port or register outside the array can see.

4. Resets and host protocol
===========================

Each reset pin asserts asynchronously and is released through a two-stage
synchronizer in its domain, except that a link restart reaches the core side
two ``clk_core`` cycles after ``rst_link_n`` falls (design specification,
section 6). The minimum length of every reset is 200 ns (8
link cycles), which covers the synchronizers of the slowest domain and the
emptying of both link FIFOs. Each reset acts as follows.

================  ==============================================================
Reset             Effect
================  ==============================================================
``rst_core_n``    Resets the core to its register reset values and restarts the link
``rst_link_n``    Restarts the link and keeps the configuration and the bursts in progress
``trst_n``        Resets the TAP, which clears ``test_mode`` and the MBIST enable
================  ==============================================================

At power-up the board follows the sequence below.

1. Hold ``rst_core_n``, ``rst_link_n`` and ``trst_n`` low together, with
   ``clk_core`` and ``clk_link`` running, for at least 200 ns. ``trst_n``
   must take part, because a ``test_mode`` left at 1 would feed both clock
   trees from ``tck``.
2. Hold ``tms`` high (or ``tck`` stopped) while ``trst_n`` is released, so
   that the TAP stays in Test-Logic-Reset.
3. Release the three resets.

In operation each reset may be asserted alone for at least 200 ns. A TAP
reset alone leaves the link traffic undisturbed.

While ``rst_core_n`` or ``rst_link_n`` is low, the chip drops receive words
and holds ``rx_credit`` and ``tx_valid`` low. At each release of either the
host must do the following.

1. Zero its own receive and transmit credit counts.
2. Wait for the first ``rx_credit`` pulse, and send no ``tx_credit`` before
   it. In the bench's ``resets`` run the first pulse came 5 link cycles
   after the release in run 18's sign-off.
3. Grant its transmit buffer by ``tx_credit`` pulses. The chip counts at
   most 255 words of credit.
4. Send only against the receive credit, which the chip returns as 32
   ``rx_credit`` pulses.

After ``rst_core_n`` the registers hold their reset values (interface
specification, section 3), so the host writes its configuration again, and
the first sample packet after the release carries instant 0. A sample packet
cut short by a link restart is lost with the rest of the receive FIFO.

In operation the host sends the sample packets of one instant in antenna
order, 0 to 3, with all 16 channels in each. Configuration packets may go
between sample packets at any time, with at most one register read
outstanding. Transmit packets are two words long, and the host may withhold
transmit credit at any time without stopping the receive side.

5. Power
========

The sign-off measures power on the bench's ``workload`` run, which is also
the power-virus run. It sends at the full link rate, 14 times the real-time
sample load, and its power-virus window runs from the first take-up of a
burst to the last freeze, 209.8 to 318.2 us of the run, while all 16
channels burst and the lanes train back to back. ``make power-typical``
runs the same case on the final netlist with its bursts at the real-time
sample rate, one instant every 2,880 core cycles, and reads the activity of
two windows: the training of all 16 bursts (instants 123 to 131) and one
symbol of live combining after it (instants 132 to 135). Only instants 122
to 135 go at the real-time rate and the others at the link rate, to keep
the netlist simulation to 81,021 core cycles. No burst is taken up before
instant 123, so the chip enters the windows in the state that a fully
paced run gives. Every figure is at the typical corner (1.2 V, 25 C) and
given below.

=====================================  ==========  ==========  ==========
Group (mW)                             Virus       Real-time   Real-time
                                       window      training    combining
=====================================  ==========  ==========  ==========
Clock trees                            16.07       15.76       11.60
Registers                              25.95       23.32       11.60
Combinational logic                    16.07       13.47       1.30
SRAMs                                  20.26       5.62        1.14
Pad cells                              2.50        1.17        0.29
Total                                  80.85       59.34       25.93
=====================================  ==========  ==========  ==========

The virus window's figures are run 23's sign-off power check, and the
real-time figures are ``make power-typical`` on run 23's final netlist.
The SRAMs are counted by the state of their enables at each clock edge in
every column. The timer alone prices an SRAM clock edge from the
probabilities of its enables taken one at a time, which gives 0.77 mW in
the training window. ``make power-typical`` counts each clock edge from the
dump instead. Over the virus window ``make sram-power`` counts 17.13 mW for
the eight SRAMs on run 19e's final netlist, as on the netlists of runs 16
and 17. That figure is release 1.2's (run 19e) and was not measured again on
run 23, whose ``make sram-power`` ended in an error without a figure. The
sign-off configuration adds the largest difference between that count and
the timer's price within each macro type (``[power] macro_mw``), so that no
SRAM is carried short. Leakage is 0.02 mW. The activity comes from
simulations without cell delays, so glitch power is left out.

While combining, the lane array's clock is stopped, and the clock trees and
the registers draw 11.60 and 11.60 mW, against 11.32 and 11.26 mW in release
1.2 and 13.96 and 19.23 mW in release 1.1. Releases 1.2 (run 19e), 1.1 (run
18) and 1.0 (run 16) drew the power below in the same windows. Release 1.0's
clock trees were built of buf_16 throughout, and its virus column carries
the timer's SRAM price.

=====================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Group (mW)                             Virus,      Training,   Combining,  Virus,      Training,   Combining,  Virus,      Training,   Combining,
                                       1.2         1.2         1.2         1.1         1.1         1.1         1.0         1.0         1.0
=====================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Clock trees                            15.79       15.23       11.32       14.44       14.48       13.96       26.89       26.95       26.08
Registers                              25.68       22.37       11.26       25.66       23.24       19.23       25.85       23.43       19.45
Combinational logic                    15.87       12.71       1.36        15.74       12.62       1.33        15.84       12.68       1.35
SRAMs                                  20.23       5.27        1.14        19.47       5.27        1.14        8.33        5.27        1.14
Pad cells                              2.57        1.17        0.30        2.56        1.16        0.29        2.56        1.16        0.29
Total                                  80.13       56.75       25.38       77.86       56.78       35.95       79.47       69.50       48.30
=====================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

At 80.85 mW with the pad cells, the core supply carries about 65 mA. The
sign-off's static IR drop over the virus window is 0.42% on VDD (4.98 mV)
and 0.34% on VSS (4.11 mV), against a limit of 1.6% at that power. At 1.25
times the load the IR report of run 23 scales them to 0.52% and 0.43%,
against a limit of 2%. The IR analysis leaves out the pads' own current and
does not cover IOVDD and IOVSS.

6. Scan test
============

Full scan uses 16 chains, with ``rx_data[i]`` as the scan input of chain i
and ``tx_data[i]`` as its scan output while ``test_mode`` is set. The chains
of run 23 are listed below. Run 23's scan-shift check flushed a pattern
through all of them on the final netlist in 1,300 shift cycles.

=====================================  ===============  ===============  ==========
Chain i                                Scan input       Scan output      Scan flops
=====================================  ===============  ===============  ==========
0, 1, 2, 4, 5, 7, 8, 10, 11, 13, 14    ``rx_data[i]``   ``tx_data[i]``   585 each
3, 6, 9, 12, 15                        ``rx_data[i]``   ``tx_data[i]``   586 each
Total                                                                    9,365
=====================================  ===============  ===============  ==========

A load takes 586 ``tck`` cycles, 29.3 us at 20 MHz. Each chain starts on
link port registers, passes through core registers and ends on a link port
register, so it crosses between the link and core trees twice. At each
crossing a lockup latch (``sg13g2_dllrq_1``) on the launching clock holds
the bit for half a cycle, 32 latches in all (``u_scan_lockup_0`` to
``u_scan_lockup_31``). Clock gates are ``sg13g2_slgcp_1`` with ``scan_en``
on the test enable, so every register is clocked in shift.

The 107 registers that are left out of the chains are the TAP registers and
the first stage of every synchronizer. The SRAMs are not scanned, and their
enables are held off in test mode. MBIST covers them (section 7). No test
patterns have been generated (section 8).

A scan test runs as follows.

1. Hold ``clk_core`` and ``clk_link`` low for the whole test.
2. Apply the power-up reset of section 4.
3. Through the TAP, load SCAN_MODE (0010), shift in a 1 and pass Update-DR.
   ``test_mode`` is then 1: both clock muxes select ``tck``, the reset
   synchronizers are bypassed, ``tx_data`` carries the chain ends and the
   SRAM enables are held off.
4. Keep ``tms`` low, so that the TAP stays in Run-Test/Idle, and hold
   ``trst_n``, ``rst_core_n`` and ``rst_link_n`` high. The TAP runs on
   ``tck`` throughout, and five cycles with ``tms`` high would reach
   Test-Logic-Reset and clear ``test_mode``. The reset pins reach the
   registers directly in test mode.
5. Stop ``tck`` and raise ``scan_en``. Shift at up to 20 MHz, driving
   ``rx_data`` and sampling ``tx_data`` within the budgets of section 2.2.
6. For capture, stop ``tck``, lower ``scan_en``, give one ``tck`` pulse,
   stop ``tck`` and raise ``scan_en`` again. The response is shifted out
   while the next pattern is shifted in.
7. To leave scan test, load SCAN_MODE and shift in a 0 (or pulse
   ``trst_n``), start ``clk_core`` and ``clk_link``, and pulse
   ``rst_core_n`` and ``rst_link_n`` before traffic, because the chains
   leave every register in an arbitrary state.

In capture ``tck`` drives the core and link trees through their muxes, so
paths between the two trees are timed as synchronous. Run 23 meets setup
and hold in shift and in capture at every corner, and the port skew of
``tck`` in both.

7. Memory BIST
==============

MBIST runs March C- on all eight SRAMs at once, on ``clk_core`` through
their BIST ports, and is controlled through the TAP. The TAP follows IEEE
1149.1 with a 4-bit instruction register and no boundary-scan register.
Its instructions are given below. Data registers are shifted least
significant bit first.

============  ======  =========  ====================================================
Instruction   Code    Data bits  Function
============  ======  =========  ====================================================
IDCODE        0001    32         0x1C4D0FFF, selected after reset
SCAN_MODE     0010    1          Update sets ``test_mode``
MBIST_RUN     0011    1          Update sets the MBIST enable, a rise starts a run
MBIST_STATUS  0100    9          Capture of done and the fail flags
BYPASS        1111    1          Bypass, also selected by every other code
============  ======  =========  ====================================================

The status register holds done and one fail flag per SRAM, as below.

=====  ==============================================
Bit    Meaning
=====  ==============================================
0      Done
1      Fail, ``u_snap0``
2      Fail, ``u_snap1``
3      Fail, ``u_snap2``
4      Fail, ``u_snap3``
5      Fail, ``u_dly0``
6      Fail, ``u_dly1``
7      Fail, ``u_hist0``
8      Fail, ``u_hist1``
=====  ==============================================

A run makes 10 accesses to each of the 512 words, 5,120 core cycles, and
with the enable synchronizer and the drain of the read pipeline it takes
about 5,130 core cycles (42.4 us). On run 23's final netlist, ``make
mbist-final`` saw done within 5,570 core cycles of the update, a figure that
includes its polling interval of 50 ``tck`` cycles, with status 0x001 (done,
no fail on any of the eight SRAMs). The sign-off's gate-level simulation
passed the same run on the synthesized and the final netlists from four
start states.

The host runs MBIST as follows.

1. Stop the sample stream and let the transmit side go quiet. The BIST
   owns every SRAM while it is enabled, and functional results are then
   undefined.
2. Keep ``clk_core`` running, ``rst_core_n`` high and ``test_mode`` at 0.
3. Load MBIST_RUN, shift in a 1 and pass Update-DR.
4. Load MBIST_STATUS and read it until bit 0 is 1. The fail flags are then
   valid. They are kept until the next rise of the enable or a core reset.
5. Load MBIST_RUN and shift in a 0 to clear the enable. Clearing it in
   mid-run aborts the run with done left at 0.
6. Pulse ``rst_core_n`` for at least 200 ns and follow the host's duties at
   release (section 4), because the run leaves the SRAM contents undefined.

8. Open items
=============

Run 26's sign-off ended in SIGNOFF FAIL on one DRC rule (M2Fil.h, less than 25% of Metal2 with
fill in one 800 um window at (2000, 1200) um), with the routing row that
the command gets wrong for a padded chip also open. The open items and the known
weaknesses of run 26 are listed below.

==========================================  ==============================================================================
Item                                        State in run 26
==========================================  ==============================================================================
Routing top layer (sign-off command)        The check counts the 48 bond-pad ports on TopMetal2 as wiring above Metal5;
                                            every routed signal wire and via is on Metal1 to Metal5 (``make check-layers``)
Scan test patterns                          None generated; the chains are flushed on the final netlist
``clk_core`` register spread                0.827 ns at the slow corner on the views (0.829 ns in the flow's report),
                                            against an aim of 0.3 ns and release 1.2's 0.415 ns on its views (run 23:
                                            0.457 ns); the latest registers are the snapshot channels' ``peak_clk``
                                            registers, far from their leaf buffers
Clock nets across an SRAM                   30 in the flow's report, which does not count those with a register across
                                            (run 23: 17, release 1.2: 21)
Setup and hold against releases             +0.389 ns and +0.040 ns, against +0.094 ns and +0.048 ns in run 23
                                            and +0.160 ns and +0.036 ns in release 1.2
Power over the virus window                 84.99 mW against run 23's 80.85 mW and release 1.2's 80.13 mW, priced
                                            with release 1.2's SRAM figures
Clock-pin slew (sign-off command)           147.77 ps at the typical corner at a snapshot ``peak`` register, met (bar 150
                                            ps; run 23e: 124.07 ps, release 1.2: 123.73 ps)
Clock-pin slew at the slow corner           247.2 ps at a snapshot ``peak`` register and 379.0 ps at an SRAM clock pin
                                            on the views (run 23e: 201.6 and 262.8 ps, release 1.2: 180.8 and 182.6 ps)
Port skew margins                           ``clk_link`` 0.497 ns against 0.744, ``tck`` 1.207 ns against 1.5 (run 23:
                                            0.376 and 0.952 ns)
Setup with the kit's Liberty                The views timed with the kit's revision 0.1.4 meet setup at the slow corner
                                            by +0.125 ns (run 23: -0.151 ns, release 1.2: -0.106 ns)
Utilization                                 0.550 at placement, at the floorplan check's bar, with 2,074 um2 to spare
==========================================  ==============================================================================

Setup is met at +0.389 ns and hold at +0.040 ns in run 26, over every mode
and corner with the Liberty that the sign-off reads, so ``clk_core`` meets
120.96 MHz at the slow corner there. The sign-off's slew and capacitance,
antenna, clock, LVS and IR checks pass, and its DRC passes every rule but
M2Fil.h. The register spread of ``clk_core`` and the clock nets across an
SRAM are within what the sign-off's timing and clock checks accept. The
port, scan and power tables of sections 2 and 5 that name run 23 have not
been measured again on run 26.
