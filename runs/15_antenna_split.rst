..
   ===========================================================================
   15_antenna_split.rst    Antenna repair by buffer, rebuild to sign-off
   ===========================================================================

################################################
Run 15: antenna repair by buffer, rebuild
################################################

1. Setup
========

Run 15 is a rebuild in a fresh clone with an empty build folder and an
empty home folder, at 12 threads throughout. ``make gds THREADS=12`` ran at
commit 55c697a up to the detailed route (64 minutes), whose functional ECO
then crashed. Commits 3c91eb2 and 9bd4a1b changed only the antenna repair
procedures in ``flow/settings.tcl`` (section 2); each was pulled into the
clone, the build's files were given one time stamp so that ``make`` counted
them current, and ``12_eco.odb`` was removed, so that ``make gds`` ran the
functional ECO and every later stage again. ``signoff/pending`` is the file
of commit 4bc796c, which changes nothing else: the routing tool row alone.
``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` then ran the
command and the own checks in the clone at commit 9bd4a1b. The RTL is that
of the freeze (5154cd2).

The detailed route stage of 55c697a differs from that of 9bd4a1b only by a
call that renames diodes when some number is free; in run 15 that stage
had no free number (its log has no ``diodes renamed`` line), so its result
is what 9bd4a1b gives at 12 threads. A second clone of 4bc796c, started at
6 threads to repeat the run in one pass, gave the same stage logs up to its
first antenna round and then 5 nets in its second round where run 15 had 3,
since the router's result on a changed database follows the thread count; it
was stopped there to free the cores.

2. Cause and fix
================

**Antenna net through a row gap.** Run 14's one antenna net,
``u_core/u_lane_seq/_02381_``, runs 260 um up the middle gap of the lower
snapshot row on Metal2, from an inverter in the south band to a nor2_1 above
the row. The wire reaches the nor2_1 pin from below, and the router joined
the diodes that the repair rounds put beside the gate (nine in run 14) on
Metal3 only, so the Metal2 piece on the gate had no diode when Metal2 was
etched: ratio 215 against 200 in every round. No row in the gap takes a
buffer half way. The routed stages now list the nets that the diode rounds
leave, take their diodes out, put a buf_8 beside the violating gate pins,
which it then drives, and route again (``split_antenna_nets``). The long
wire then ends on the buf_8 input, whose gate area (0.725 um2) is three
times the nor2_1's (0.242), so the same wire reads a third of the ratio.
On run 14's test-mode ECO database this cleared the net in one round (10
minutes at 8 threads), with no router marker.

**Crash in the next stage's diode round.** ``repair_antennas`` names a new
diode ``ANTENNA_`` and the count of cells so named. The three diodes that the
split took out in run 15's detailed route left free numbers, so the
functional ECO's first diode round reused a name that stood, got no cell,
and stopped with signal 11 in ``setDiodeLoc`` (``make gds`` failed after 74
minutes). Commit 3c91eb2 let the highest-numbered diodes take the free
numbers before each round. On the database saved just before the crash the
round then inserted 14 diodes.

**Open net after the renaming.** With that commit the functional and
test-mode ECOs ran, and a first pass of the command's slack, clocks,
electrical, antenna and routing checks passed all but routing, which found
``net1137`` open: the diode ``ANTENNA_350``, new in the first round after two
diodes had been renamed in the same session, did not reach
``fanout29806/A``. Commit 9bd4a1b renames the diodes once, at the start of
the routed stage, before the router first reads the design. Within a stage
no diode round follows a split, so no later renaming is needed.

3. Flow results
===============

The stage figures of runs 14 and 15 are below, in mode ``func``, setup at
the slow corner and hold at the fast one, with each stage's parasitics and
the corner spread of wire capacitance. Up to the global route the two runs
print the same figures.

=================  =========================================  =========================================
Stage              Run 14                                     Run 15
=================  =========================================  =========================================
Clock trees        +0.207 ns, hold +0.050 ns                  +0.207 ns, hold +0.050 ns
Test-mode hold     2,682 delay cells                          2,682 delay cells
Global route       0 overflow; -0.452 ns before repair,       0 overflow; -0.452 ns before repair,
                   +0.006 ns after                            +0.006 ns after
Detailed route     0 markers; antennas 39, 3, 2 nets          0 markers; antennas 39, 3, 2 nets, then
                                                              1 net split, 0 left
Functional ECO     +0.282 ns, hold +0.004 ns before repair;   +0.296 ns, hold +0.014 ns before repair;
                   antennas 11, 3, 1 nets                     antennas 9, 2, 0 nets
Test-mode ECO      antennas 2, 1, 1 nets; 1 left              antennas 1, 0 nets
Flow, final        +0.290 ns, hold +0.052 ns                  +0.337 ns, hold +0.053 ns
=================  =========================================  =========================================

The clock figures of the flow's own report on the final chip, at the slow
corner with 1.12 times the wire capacitance, are those of run 14 within 1
ps: ``clk_core`` registers from 2.740 to 3.274 ns (spread 0.534 ns), 1.043
to 1.267 ns at the fast corner (0.223), 52 clock nets across an SRAM, and
the SRAM clocks 0.020 to 0.309 ns ahead of the register mean at the slow
corner.

4. Sign-off
===========

On the final chip of run 15, the command's routing and antenna checks ran
first on their own (``--only routing,antenna``, 2 cores, 8 minutes): the
antenna check passes, and the routing check finds no open, no short and no
rule broken, with only the top-layer item open on the 48 bond-pad ports.
``make signoff`` then ran the whole command with 12 cores and ``--record``
(82 minutes, DRC 4,036 s the longest part). Its verdict is SIGNOFF OPEN,
with the routing tool row as the only open item; every other check passes::

    PASS  antenna      1 of 1 items passed, 87 s
    PASS  electrical   37 of 37 items passed, 169 s
    PASS  slack        78 of 78 items passed, 175 s
    PASS  clocks       20 of 20 items passed, 247 s
    PASS  ir           2 of 2 items passed, 622 s
    OPEN  routing      5 of 6 items passed, 622 s
          fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at 2050.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1669 s
    PASS  drc          3 of 3 items passed, 4036 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN camden (not signed off): 27 passed; open: routing; not applicable:
    lock, frozen, rebuilt, levels, faults, record

The lock check found no locked files to compare with from the clone's
folder, so it had nothing to judge there; in the project's own folder the
copy of the locked limits is byte for byte that of the locked files. The
run's figures are in ``runs/signoff.csv``.

===========================================  ======================  ======================
Item                                         Run 14                  Run 15
===========================================  ======================  ======================
Setup, func and mbist, slow                  +0.290 ns               +0.330 ns
Hold, worst over every mode, fast            +0.052 ns               +0.052 ns
Port skew, clk_link, slow (bar 0.744)        0.241 ns                0.241 ns
Port skew, tck in shift, slow (bar 1.5)      0.529 ns                0.526 ns
Clock-pin slew, typical (bar 150 ps)         met, worst 121.6 ps     met, worst 121.8 ps
Capacitance and slew, every corner           met                     met
Antenna                                      1 net, 214.66 / 200     met
DRC and LVS                                  clean, pass             clean, pass
IR drop, VDD and VSS                         0.41% and 0.34%         0.41% and 0.34%
Power over the virus window                  79.47 mW                79.47 mW
Cells placed                                 not recorded            84,925
===========================================  ======================  ======================

The power over the virus window is 26.89 mW in the clock trees, 25.85 mW
in registers, 15.84 mW in combinational logic, 8.33 mW in the SRAMs and
2.56 mW in the pads.

5. Own checks
=============

``make signoff`` went on with the own checks after the command (89 minutes
in all), and every one passed: ``four-state``; ``check-floorplan``
(utilization 52.7%) and ``check-floorplan-final`` (58.0% after the tree
and repairs, 16 chains of 570 to 571 flops, no TopMetal2 spacing fault in
149 lines); ``scan-shift-final`` (16 chains, 9,132 flops, 1,270 shift
cycles); ``check-layers`` (1,792,368 routed signal segments, all on Metal1
to Metal5) and its fault target; ``mbist-final`` (all eight SRAMs pass
through the TAP, done within 5,570 core cycles, status 001) and its fault
target, which fails on ``u_dly1``; ``views`` (every view written and read
back at the three corners, no error or warning beyond the pad-ring notes)
and ``views-fault``; ``ir-report`` and ``ir-report-fault``.

The IR report finds no hot spot. At 1.25 times the window's load the
worst 50 um tile is 6.16 mV on VDD (bar 12) and 5.06 mV on VSS, and the
worst clock cell, ``clkbuf_6_15__f_core_trunk_lane_tap_clock_regs`` at
(1,409, 1,334) um, is at 11.15 mV on the two rails together (bar 12); the
rails drop 0.41% and 0.34% at the window's power (0.51% and 0.42% at 1.25
times, against 2%). The drop maps are ``15_ir_VDD.png`` and
``15_ir_VSS.png``, and the layout picture is ``15_layout.png``.

6. Attempts by class
====================

==================  =========================================================  ==========
Class               Attempts                                                   State
==================  =========================================================  ==========
Core clock tree     leaf balancing (run 10), no balancing across an SRAM       clock-pin
                    (run 11), band tree with gates moved (run 13), gate        slew closed;
                    copies (run 14)                                            spread 0.534
                                                                               ns, aim 0.3
Setup               lane fences, corner parasitics, repair bar at placement    closed
Scan timing         chain order (run 10), test-mode hold ECO (run 11),         closed
                    scan-input delay cells (run 13)
Electrical          corner parasitics (run 11), slew buffers beside drivers    closed
                    and a test-mode electrical repair (run 13), gate copies
                    (run 14)
Antenna             diode rounds (runs 07 to 14), buffer beside the gate pins  closed
                    of a net the rounds leave (run 15)
DRC                 fill (runs 09 and 10)                                      closed
IR clock cells      virus window (run 10), wider TopMetal2 (run 11),           closed
                    TopMetal1 at half pitch (run 13)
==================  =========================================================  ==========

7. Not run or not checked
=========================

Run 15 is not a build of one commit in one pass: its stages up to the
detailed route ran at 55c697a, the later ones at 9bd4a1b (section 1). A
rebuild of 9bd4a1b at 12 threads in one pass has not been run; a second
clone at 6 threads left run 15's path at its second diode round and was
stopped. The release bars were not run on run 15; a release allows nothing
open, so the routing tool row alone fails them. The core clock spread of
0.534 ns is over the aim of 0.3 ns, and no check holds it. The flow's own
timing reads its extraction without the tree builder's copy of the link
clock mux (STA-1648 and STA-1650 on ``clone_1_u_link_clock_mux/u_mux``);
sign-off extracts on its own.
