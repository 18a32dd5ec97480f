..
   ===========================================================================
   10_closure.rst    Lane fences, balanced leaves and chain ends
   ===========================================================================

##################################################################
Runs 09 and 10: lane fences, balanced clock leaves and chain ends
##################################################################

1. Setup
========

Both runs rebuilt the chip from global placement on the frozen RTL of
commit 5154cd2, with the synthesis, floorplan, scan insertion and grid of
run 07, whose inputs did not change. The flow changes were judged at
placement, at the clock tree and at global route, in scratch folders, and
only then routed. Run 09 went to a GDS and was stopped before sign-off,
because its clock tree had a loop (section 5). Run 10 is the same
placement with that fault mended, routed with 14 threads (``make gds
THREADS=14``, 65 minutes from the clock tree), on the flow of commit
f2a3ce2 with the balancing fix that followed it. The whole sign-off
command then ran on it, ``signoff run signoff/camden.toml -j 12
--record``, in every mode and at every corner.

2. Setup timing: the lanes across the snapshot rows
===================================================

Run 08's worst paths were the 16 by 8 products of training lane 1. The
cells of one path stood on both sides of the upper snapshot row, at y =
1,640 to 1,720 um and y = 1,965 to 2,000 um, and its nets ran round the
SRAMs through the gap at x = 378 um. Single gates drove 172 to 318 fF::

    1  172.2411  2.1947  1.7463  6.4484 ^ .../g_lane[1].g_train.u_lane/_6863_/Y (sg13g2_xnor2_1)
    2  177.5593  0.2348  0.6949  7.1433 ^ .../wire34322/X (sg13g2_buf_8)
    2  318.0373  0.0722  0.1652 10.6198 v .../place13835/X (sg13g2_buf_16)

Of lane 1's 5,200 cells, 1,535 were north of the upper row, and lanes 2
and 3 were split across the lower row in the same way. The placement
estimate could not see the detours, so repair at placement reported +0.234
ns while the extracted chip missed by 2 ns. Three placements were compared
at the placement stage, with the slack of mode ``func`` at the slow corner
on placement parasitics.

=========================================================  ==========  ==========
Placement                                                  8_place     9_repair
=========================================================  ==========  ==========
Free (run 08)                                              -0.286 ns   +0.234 ns
One fence over the channel for lanes, sequencer, snapshot  -6.599 ns   -1.432 ns
One fence over the channel for the lanes and sequencer     -4.616 ns   not run
A fence for each lane, in one row across the channel       +0.482 ns   +0.419 ns
=========================================================  ==========  ==========

With one fence over the channel, the snapshot control was stretched
between its SRAMs (-6.6 ns), and the lanes were pulled flat along the SRAM
pin edges (lane 2 730 um wide and 163 um tall). A fence for each lane,
sized from its cell area at a density of 0.62 and removed after global
placement, keeps every lane near 240 um square. The estimate now holds
through routing, as the figures below show.

3. Clock trees and scan ends
============================

**Core tree.** The tree builder left gated branches late by the gate and
its own tree, and leaf buffers far from the median. After the tree is
built, each clock gate and leaf buffer whose registers miss the median by
more than 0.08 ns is hung on a tree net within 200 um whose arrival brings
them to it. The spread over the registers at the clock tree stage, on
placement parasitics at the slow corner, is given below.

=======================================  =============  =============  ======
Tree                                     Range (ns)     5% to 95%      Sinks
=======================================  =============  =============  ======
Tree builder alone (run 08 placement)    3.027 - 3.991  3.137 - 3.796  8,524
Balanced, any tree net (run 09)          3.195 - 3.900  3.354 - 3.716  8,026
Balanced, loop-free rule (run 10)        3.069 - 3.978  3.271 - 3.746  8,538
=======================================  =============  =============  ======

Run 09's sink count shows the fault of section 5. A reach of 500 um was
also tried and diverged (3.133 to 4.248 ns after three rounds).

**Test clock.** Chain i now starts on the receive register of
``rx_data[i]`` and ends on the transmit register of ``tx_data[i]``, so in
shift mode the link pads meet only link port registers. The TAP tree got 7
buffers at its root (1.955 ns against 3.708 ns at the link port registers,
on placement parasitics). A delay to the full mean broke ``tdo`` by 1.32 ns
at global route, so the TAP was held 1.7 ns ahead. The test-mode hold
stage inserted 4,513 delay cells (run 08: 4,886).

**Other fixes.** The SRAM BIST clock pins now follow their A_CLK pin onto
the register tree. An output register's hold mux moves with it to the pad
(tx_data[0] missed by 0.45 ns with it left 700 um away).

4. Flow results
===============

The stage figures of run 10 are below, in mode ``func``, setup at the slow
corner and hold at the fast one, with the parasitics the stage has.

=================  ============================================================
Stage              Result
=================  ============================================================
Placement repair   +0.419 ns, utilization 52.5%
Clock trees        clk_core +0.221 ns, hold +0.048 ns
Global route       0 overflow; before repair -0.559 ns, after -0.194 ns (13)
Detailed route     0 markers; antennas 33, 6, then 0 nets
ECO, extracted     -1.138 ns and hold -0.074 ns before; 54 buffers, 47 hold
ECO routing        2,189 nets routed again, 0 markers; antennas 6, 1, then 0
Extracted          clk_core +0.003 ns, hold +0.054 ns, clk_link +0.316 ns
=================  ============================================================

The clock figures of the flow's own report on the extracted chip compare
with run 08 as follows (flow estimates, not the sign-off command's).

==========================  =========================  =========================
Clock, corner               Run 08 range (spread)      Run 10 range (spread)
==========================  =========================  =========================
clk_core, slow              3.077 - 4.328 (1.251)      2.722 - 3.829 (1.107)
clk_core, fast              1.310 - 2.131 (0.820)      1.051 - 1.791 (0.740)
clk_link, slow              2.025 - 3.081 (1.056)      2.271 - 2.463 (0.191)
clk_link ports, slow        2.190 - 2.443              2.271 - 2.386
==========================  =========================  =========================

The SRAM clock pins came 0.25 ns late to 0.15 ns early against the
register mean at the slow corner (u_dly0 the latest), against the design
of 0.1 to 0.3 ns early.

5. Run 09: a clock loop
=======================

Run 09 reached a GDS with +0.298 ns extracted, but a count of the clocked
registers found 512 register pins without a clock. Two leaf buffers,
clkbuf_leaf_16 and clkbuf_leaf_17, had each been hung on the other's output
net in one balancing round, which closed a loop and cut the transmit FIFO
words and the soft-bit entries off the tree. The balancing now lets no
moved buffer take loads and moves no buffer whose net has taken loads, and
the stage stops if the count of registers clocked by clk_core drops. Run
10 kept all 8,538.

6. Sign-off
===========

The command ran whole in 69 minutes, DRC the longest part (4,139 s), and
wrote its figures to ``runs/signoff.csv``. DRC now passes, density rules
included, and its only failure was the stale pending row for DRC, which is
removed; with it gone the verdict is SIGNOFF OPEN. The remaining failures
are quoted below::

    OPEN  slack        73 of 78 items passed
          fail setup/func/slow_1p08V_125C: -0.53527 ns, u_core/u_lane_seq/state[7]
          $_DFF_PN0_/Q to u_core/u_weight_bank/g_bank[3].u_gate/u_gate/GATE;
          11 of 20111 endpoints miss, by 3.236 ns in all
          fail hold/shift/fast_1p32V_m40C: -0.28229 ns, u_core/u_weight_bank/
          g_bank[14].bank[66]$_DFF_P_/Q to u_core/u_mbist/count[1]$_DFFE_PN0P_/SCD;
          59 of 18628 miss
    OPEN  clocks       20 of 26 items passed
          fail port_skew/shift/slow_1p08V_125C/tck: 1.7341 ns (at most 1.5),
          u_core/u_jtag_tap/data_shift[8]$_DFFE_PN0P_/CLK at 1.723, mean 3.457;
          20 of 59 port registers over
          fail slew/func/typ_1p20V_25C: 732.79 ps (at most 150),
          u_core/u_weight_bank/read_word[39]$_DFF_P_/CLK; 39 of 9285 pins over
    OPEN  electrical   17 of 37 items passed
          fail slew/func/slow_1p08V_125C: 25 pins over; worst
          u_core/u_combiner/_4909_/A1 4.754 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 11 pins over; worst
          u_scan_lockup_23/Q 416.5 fF (at most 300)
    FAIL  drc          3 of 4 items passed, 4139 s
          fail pending/rule/*: nothing fails under the pending row
          camden:drc:rule/*: remove the row
    OPEN  routing      5 of 6 items passed
          fail top_layer: 48 nets above Metal5 (the bond-pad ports)

The power check took the workload run over the power-virus window (209.8 to
312.2 us), 81.93 mW with the pads and 79.36 mW on the core supply, and the
drop is 0.47% on VDD and 0.36% on VSS against 1.6%. The own IR report
(``make ir-report``) scales it to 1.25 times and finds no tile hot spot
(worst 7.07 mV on VDD against 12) but 38 clock buffers over the clock-cell
bar, up to 12.31 mV on both rails together, in the middle of the lane
channel. Its drop maps are ``10_ir_VDD.png`` and ``10_ir_VSS.png``.

The sign-off figures of runs 08 and 10 compare as follows.

===========================================  ======================  ======================
Item                                         Run 08                  Run 10
===========================================  ======================  ======================
Setup, func, slow                            -2.311 ns, 67 ends      -0.535 ns, 11 ends
Setup TNS, func, slow                        -31.9 ns                -3.24 ns
Hold, shift, slow                            -0.558 ns, 43 ends      -0.021 ns, 2 ends
Hold, shift, fast                            -0.370 ns, 97 ends      -0.282 ns, 59 ends
Port skew, tck in shift                      2.701 ns (bar 1.5)      1.734 ns
Clock-pin slew, typical                      329 pins, 530 ps        39 pins, 733 ps
Slew, slow corner                            33 pins, 3.654 ns       25 pins, 4.754 ns
Capacitance, slow corner                     49 pins, 400.2 fF       11 pins, 416.5 fF
DRC                                          3 rules, Metal2         clean
Power, activity window                       whole run, 69.74 mW     virus window, 81.93 mW
IR drop, VDD and VSS                         0.45% and 0.36%         0.47% and 0.36%
===========================================  ======================  ======================

The own checks on the final database gave: four-state, scan shift (16
chains, 9,132 flops), signal layers, TopMetal2 spacing and MBIST through the
TAP on the final netlist (all eight SRAMs pass, done within 5,570 core
cycles, and the stuck-bit fault fails on ``u_dly1`` alone) pass. The
final-database floorplan check fails on the lockup latches after the chain
heads, and the view read-back fails on 10 clock nets without a load
(section 7).

**Causes left.** The setup misses are clock gating checks: the
weight-bank gates were hung earlier by the balancing, which shortens the
time for their enable from the lane sequencer. The electrical misses are a
combiner net of one xor2_1 across the upper snapshot row and the lockup
latch above. The clock-pin slew misses are leaves that balancing hung on
nets up to 200 um away.

7. Not checked
==============

The flow of this run had two faults that its own checks found, and their
fixes (commit 77d649d) have not yet been through a routed run. The lockup
latch after each chain head stayed on the main link tree while the head
moved to the port tree (``make check-floorplan-final`` fails on it), and
its Q net carried 416.5 fF. Ten tree buffers whose loads balancing had
moved away drove nothing (the view read-back counts their nets among 11
without a load, where only ``tdo_enable`` is allowed). The
TAP offset of 1.2 ns in the settings is likewise untried.
