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

Port timing in section 2 is run 14's (flow of commit d6fac15). Other
measured figures in sections 1, 3, 4, 6 and 7 are from run 08 (flow of
commit 41263e8, RTL of commit 5154cd2), taken from its sign-off run unless
a table names another source. The power-virus figures are from run 13, a
rebuild from a clean checkout (flow of commit 2b7c814, RTL of 5154cd2); run
15 (flow of commit 9bd4a1b) draws 79.47 mW over the same window, against
run 13's 79.20. The open items are run 15's, listed in section 8. No run is
signed off.

1. Pads
=======

The pads stand 18 to a side at a pitch of 118 um. Each has a 70 um bond pad
whose centre lies 105 um inside the die edge. Position 1 is at 398 um and
position 18 at 2,404 um along the side, counted west to east on the south
and north sides and south to north on the west and east sides. The
assignment below is that of run 08's layout.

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
the design specification, section 7. The worst slack of run 14 against it
is given below, in modes ``func`` and ``mbist``, which give the same
figures. The figures of this section are the flow's own timing of run 14's
routed chip (its corner extractions and the Liberty that sign-off reads);
the sign-off command found every port path of run 14 met as well.

=======================  =============  ===================  ====================
Check                    Budget         Slow corner          Fast corner
=======================  =============  ===================  ====================
Input setup              16.1 ns        +5.408 ns            +6.911 ns
Input hold               2.0 ns         +2.181 ns            +2.059 ns
Output setup, 10 pF      16.1 ns        +0.330 ns            +4.612 ns
Output hold              0 ns           +6.143 ns            +2.373 ns
=======================  =============  ===================  ====================

The inputs are ``rx_data``, ``rx_valid``, ``rx_last`` and ``tx_credit``, and
the worst of them is ``rx_data[5]`` for setup and ``rx_last`` for hold.
The outputs are ``tx_data``, ``tx_valid``, ``tx_last`` and ``rx_credit``.
The worst output for setup is ``tx_data[0]``, which reaches its pin 7.627 ns
after the clock edge at the slow corner, 4.362 ns of it in the output pad
into 10 pF. The worst for hold is ``tx_valid``.

The 38 link port registers have a clock tree of their own from the
``clk_link`` pad. Its insertion is budgeted at 2.5 ns at the slow corner and
1.9 ns at the fast corner, where input hold limits it (design specification,
section 7). The sign-off also holds each port register within 3% of the
period (0.744 ns) of the mean clock arrival of the link domain. The budgets
and run 14's figures are given below.

===========================================  ==================  ==================
Item                                         Slow corner         Fast corner
===========================================  ==================  ==================
Insertion budget at the port registers       2.5 ns              1.9 ns
Insertion measured at the port registers     2.211 to 2.487 ns   0.826 to 0.933 ns
Mean arrival over the link domain            2.209 ns            0.823 ns
Port skew of ``clk_link``, bar               0.744 ns            0.744 ns
===========================================  ==================  ==================

The sign-off command's port skew of ``clk_link`` is met at every corner in
``func`` and ``mbist`` in runs 13 and 14 (run 13: 0.271 ns at the slow
corner).

2.2 JTAG and scan ports
-----------------------

The JTAG ports are timed against the ``tck`` pin in every mode. ``tdo``
changes on the falling edge of ``tck``. In scan shift the link pads carry
the scan chains and are timed against ``tck`` as well. The budgets and the
worst slack of run 14 (the flow's own timing) are given below.

==================  ======  =================  ==============================================
Ports               Mode    Budget             Run 14, worst
==================  ======  =================  ==============================================
``tms``, ``tdi``    all     in 2.0 to 20.0 ns  setup +27.087 ns (slow), hold +1.235 ns (slow)
``tdo``             all     out 0 to 15.0 ns   setup +1.180 ns (slow), hold +27.449 ns (fast)
``rx_data``         shift   in 2.0 to 20.0 ns  setup +27.062 ns (slow), hold +0.996 ns (slow)
``tx_data``         shift   out 0 to 20.0 ns   setup +19.382 ns (slow), hold +3.069 ns (fast)
``scan_en``         test    static             held by case analysis
==================  ======  =================  ==============================================

The scan input hold of +0.996 ns is at ``rx_data[15]`` at the slow corner
(+1.426 ns at the fast corner). Mode ``capture`` was not timed for this
table. In run 08 the scan input hold was -0.558 ns, and the port skew of
``tck`` 2.701 ns in shift and capture, at the TAP registers.
From run 11 on, the TAP registers are clocked straight from the ``tck``
pad, ahead of the other ``tck`` registers, because ``tdo`` leaves on the
falling edge with 10 ns of the half period for the clock, the register and
the pad. They are listed in the sign-off configuration as clocked apart for
pin timing, and the link port registers are within the bar in every mode.
In runs 11 and 13, hold on the scan paths is met at every corner. ``scan_en`` is changed only while
``tck`` is stopped, so it has no hold relation. The reset pins assert
asynchronously in every mode.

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

The setup uncertainty is 3% of each period. The sign-off times every tree
propagated from its pin, with 5% early and late derates on cells and wires,
so the insertion, skew and on-chip variation of the trees are not drawn from
the uncertainty. The setup uncertainty is left for the clock at the pin, and
the integrator may spend all of it on the period jitter of the source (the
largest shortening of a single period). ``tdo`` is launched on the falling
edge of ``tck``, so a duty-cycle error of ``tck`` also shortens its path,
which has 1.469 ns to spare at the slow corner. The hold uncertainty is a
margin on the timer's result and is not available for jitter, because a hold
check compares two paths from one edge. The skew between the host's clock
and the ``clk_link`` pin lies outside the chip, since the link budgets count
from that pin, and the host must fit it and the board flight time within its
own 16.1 ns.

``clk_core`` and ``clk_link`` are asynchronous to each other and to
``tck``, and may come from separate sources. No phase relation between them
is assumed. Every signal between domains passes a two-stage synchronizer,
or a link FIFO whose Gray-coded pointers do. In test mode both clock muxes
select ``tck``, and ``clk_core`` and ``clk_link`` must then be held low.

4. Resets and host protocol
===========================

Each reset pin asserts asynchronously and is released through a two-stage
synchronizer in its domain. The minimum length of every reset is 200 ns (8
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
   after the release (run 08).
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
sample load, and lasts 401.9 us at the signed-off periods. Run 08's figures,
at the typical corner (1.2 V, 25 C) and averaged over the whole run, are
given below.

==============================================  ================  ============================
Condition                                       Power             Source
==============================================  ================  ============================
Workload run, average, core supply VDD          68.6 mW           run 08 sign-off, IR analysis
Workload run, average, with the pad cells       69.7 mW           run 08 sign-off, power check
Power-virus window, core supply VDD             76.6 mW           run 13 sign-off, IR analysis
Power-virus window, with the pad cells          79.2 mW           run 13 sign-off, power check
Real-time traffic, 7.1% of the link             not yet measured  no bench run yet
==============================================  ================  ============================

The power-virus window runs from 209.8 to 312.2 us of the workload run,
while all 16 channels burst and the lanes train back to back. In run 13 it
draws 26.5 mW in the clock trees, 25.8 mW in registers, 15.9 mW in
combinational logic, 8.3 mW in the SRAMs and 2.6 mW in the pad cells, with
0.41% drop on VDD and 0.33% on VSS.

Of the 69.7 mW, the clock trees take 29.9 mW, registers 22.4 mW,
combinational logic 10.1 mW, the SRAMs 6.3 mW and the pad cells 1.2 mW.
Leakage is 0.03 mW. The activity comes from a simulation without cell
delays, so glitch power is left out. At 68.6 mW the VDD current is about
57 mA. The static IR drop at that power is 0.45% on VDD (5.38 mV) and 0.36%
on VSS (4.26 mV), against a limit of 1.6%. The IR analysis leaves out the
pads' own current and does not cover IOVDD and IOVSS.

6. Scan test
============

Full scan uses 16 chains, with ``rx_data[i]`` as the scan input of chain i
and ``tx_data[i]`` as its scan output while ``test_mode`` is set. The chains
of run 08 are listed below. Run 08's scan-shift check flushed a pattern
through all of them on the final netlist.

=====================================  ===============  ===============  ==========
Chain i                                Scan input       Scan output      Scan flops
=====================================  ===============  ===============  ==========
0, 4, 8, 12                            ``rx_data[i]``   ``tx_data[i]``   570 each
1 to 3, 5 to 7, 9 to 11, 13, 14, 15    ``rx_data[i]``   ``tx_data[i]``   571 each
Total                                                                    9,132
=====================================  ===============  ===============  ==========

A load takes 571 ``tck`` cycles, 28.6 us at 20 MHz. Chain 14 passes from
the core tree to the link tree, and a lockup latch (``sg13g2_dllrq_1``,
``u_scan_lockup_14``) on the launching clock holds the bit there for half a
cycle. It is the only lockup latch. Clock gates are ``sg13g2_slgcp_1`` with
``scan_en`` on the test enable, so every register is clocked in shift.

The 123 registers that are left out of the chains are the TAP registers and
the first stage of every synchronizer. The SRAMs are not scanned, and their
enables are held off in test mode. MBIST covers them (section 7). No test
patterns have been generated yet.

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
paths between the two trees are timed as synchronous. Run 08 meets setup and
hold in capture at every corner, and setup in shift, but hold in shift and
the port skew of ``tck`` are open (section 8).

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
about 5,130 core cycles (42.4 us). In run 08's sign-off the bench's
``mbist`` run saw done within 5,570 core cycles of the update, a figure that
includes its polling interval of 50 ``tck`` cycles, with status 0x001 (done,
no fail). The same run passed on the synthesized and the final netlists.

The host runs MBIST as follows.

1. Stop the sample stream and let the transmit side go quiet. The BIST
   owns every SRAM while it is enabled, and functional results are then
   undefined.
2. Keep ``clk_core`` running, ``rst_core_n`` high and ``test_mode`` at 0.
3. Load MBIST_RUN, shift in a 1 and pass Update-DR.
4. Load MBIST_STATUS and read it until bit 0 is 1. The fail flags are then
   valid. They are kept until the next rise of the enable.
5. Load MBIST_RUN and shift in a 0 to clear the enable. Clearing it in
   mid-run aborts the run with done left at 0.
6. Pulse ``rst_core_n`` for at least 200 ns and follow the host's duties at
   release (section 4), because the run leaves the SRAM contents undefined.

8. Open items
=============

The chip is not signed off. Run 15 (flow of commit 9bd4a1b, RTL of
5154cd2, rebuilt from a clean checkout) ends its sign-off in SIGNOFF OPEN
with one open item, and the own checks pass on it.

======================================  ====  ================================================================================
Item                                    Run   Figure
======================================  ====  ================================================================================
Routing top layer                       15    48 bond-pad ports on TopMetal2 counted as wiring above Metal5, a fault of the check
======================================  ====  ================================================================================

Run 13's clock-pin slew (52 pins, worst 351 ps) and capacitance (3 pins,
worst 361 fF against 300) items are met since run 14, and run 14's one
antenna net (Metal2 ratio 214.66 against 200) since run 15. Setup is met
at +0.330 ns and hold at +0.052 ns in run 15, over every mode and corner.
Release 1.0 has not been made: the release bars allow no open item.

Setup and hold are met in every mode at every corner in run 13, so
``clk_core`` meets 120.96 MHz at the slow corner. DRC with fill and density
and LVS pass. Every routed signal wire and via is on Metal1 to Metal5 by
the project's own layer check (``make check-layers``, run 13). The port
skew of ``tck`` is met in every mode, with the TAP registers listed as
clocked apart for ``tdo`` (section 2.2).
