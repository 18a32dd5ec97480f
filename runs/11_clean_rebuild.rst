..
   ===========================================================================
   11_clean_rebuild.rst    Corner parasitics, routed ECOs and a clean rebuild
   ===========================================================================

###############################################################
Run 11: corner parasitics, routed ECOs and a clean rebuild
###############################################################

1. Setup
========

Run 11 is ``make signoff`` on a clean clone of the repository with an
empty build folder and an empty home folder. It started at commit 663d653
with ``THREADS=8``. Its first clock tree stage failed on a fault of that
commit (section 3), so the clock tree ran again at commit 662f914, and the
stages from the test-mode hold repair on ran at commit 8f0a4e9 with
``THREADS=12`` and ``SIGNOFF_ARGS="-j 10 --record"``. Between the three
commits the inputs of the kept stages changed only in settings that later
stages read, so their results were kept. The RTL is that of the freeze
(5154cd2).

2. Causes in run 10 and fixes
=============================

**Corner parasitics.** Sign-off extracts the routed chip once with the
kit's pattern rules and times the slow corner with 1.12 times the wire
capacitance and the fast corner with 0.88 times. The flow's estimates at
placement and global route, and its own extraction for the ECO, all used
the nominal capacitance. On run 10's routed chip the ECO read -1.138 ns
from the nominal SPEF, and -1.922 ns from the same SPEF at the corners
(``u_core/u_combiner/dl_rd_instant[7]``). Worse, every net that the ECO
changed was timed with no wire (EST-0027), so it reported +0.125 ns where
sign-off found -0.535 ns. The flow now gives every estimate and every
extraction the corner spread, and the ECO estimates the nets that it
changes from placement (the incremental route has to be started first, or
the estimate is refused with EST-0104). The same ECO on run 10's routed
chip then found 78 slew and 66 capacitance violations where it had found
23 and 12, and inserted 106 buffers in 146 nets.

**Test-mode hold after routing.** Shift hold was repaired once, before
global route, on placement parasitics. A second ECO now repairs hold in
test mode on the extraction of the functional ECO, with ``scan_en`` free.
On run 10's chip it found -0.333 ns at 159 endpoints and inserted 96 hold
buffers.

**Clock branches across an SRAM.** Leaf balancing had hung registers and
leaf buffers in the north band on tree nets south of the upper snapshot
row, up to 200 um away in a straight line but routed round the macros
(``read_word[39]``, 733 ps of clock slew at the typical corner). Balancing
and the SRAM clock hook-up now take no tree net on the far side of an
SRAM.

**Clock-cell IR.** The clock buffers over the IR bar sat in the middle of
the lane channel, where about 40% of the drop was the mesh from the ring
inwards. TopMetal2 carries no vias to the rails, so its straps were
widened from 8 to 12 um at no cost to routing.

**TAP and tdo.** Run 10's TAP tree was delayed toward the ``tck`` mean for
the port-skew bar. At 1.2 ns before the link port registers on placement
parasitics, run 11's first global route left ``tdo``, which leaves on the
falling edge with 10 ns for the clock, the register and the pad, 0.976 ns
short. The delay is removed, and the TAP registers are listed under
``[[timing.offset]]`` as clocked apart for pin timing; their ports are timed
at the pin, and the link port registers stay held to the bar.

**Chain order and idle buffers.** The flow fixes of commit 77d649d (link
flops right after each chain head, idle tree buffers removed) ran here for
the first time.

3. Tried and dropped
====================

**Band fences.** Run 10 placed 1,721 combiner cells and 2,003 ``link_tx``
cells in the lane channel and 3,034 ``snap_ctl`` cells in the south band,
so the nets between them and the rest of their units ran round the
snapshot rows. A fence over its band for every unit of the floorplan's
table was tried at global placement in a scratch folder, beside the lane
fences, and judged there.

========================================================  =====================  =============
Placement                                                 Half-wirelength        Congestion
========================================================  =====================  =============
Lane fences only (run 10, iteration 912)                  2.89 m                 1.09
Band fences, timing-driven buffers kept (iteration 677)   21.56 m                1.89 to 2.10
Band fences, timing-driven passes weighting nets only     2.59 m                 1.15
========================================================  =====================  =============

The placer's timing-driven buffers join no fence, so with every band fenced
the 6,251 buffers had only the row ends and the gaps between macros (the
top-level area grew by 307%), and wirelength rose sevenfold. With the
timing-driven passes weighting nets only, global placement was sound, but
the 6,408 buffers that repair then added had to be legalized into the
fenced density: cells moved 34.3 um on average (run 10: 2.6 um), wirelength
rose 77% (run 10: 4%) and the placed setup slack was -8.581 ns before
repair (run 10: +0.482 ns). An incremental global placement of the repair
buffers diverged (GPL-0305). The fences were dropped, and the crossing nets
are left to the repairs, which now see their real wires.

**SRAM clock hook-up.** The first clock tree of run 11 judged the crossing
test from each SRAM's A_CLK pin centre, which lies inside the macro, so
every SRAM crossed itself and stayed on the root net. Repair then buffered
that net and the register mean came to 5.99 ns at the slow corner on
placement parasitics (3.65 ns once mended). The test now starts just
outside the macro edge nearest the pin, and the stage stops if an SRAM
finds no tree net. The tree builder's ``-obstruction_aware`` option, tried
in the same stage, is obsolete in this OpenROAD and does nothing.

**Global placement and the repair cell bar.** Run 11's placed netlist held
5,023 buf_1, 5,007 of them from the timing-driven passes of global
placement, which repair as well but had no dont-use list. The bar on buf_1
(``repair_dont_use``) is therefore set before global placement from commit
9c66928 on. Judged from run 11's grid up to global route in a scratch
folder, with everything else as in run 11:

=========================================  ======================  ======================
Item                                       Run 11                  Repair bar at placement
=========================================  ======================  ======================
buf_1 after placement repair               5,023                   16
Setup after placement repair               +0.285 ns               +0.086 ns
Setup at global route, before repair       -3.185 ns (-222.5)      -2.198 ns (-49.3)
Setup at global route, after repair        -0.776 ns, 107 ends     -0.372 ns, 10 ends
Hold at global route, after repair         -1.123 ns, 95 ends      -0.027 ns, 2 ends
=========================================  ======================  ======================

Run 11's own routing went on without it, since it was found after run 11's
placement.

4. Flow results
===============

The stage figures of run 11 are below, in mode ``func``, setup at the slow
corner and hold at the fast one, with the stage's parasitics and the corner
spread of wire capacitance, which makes them more pessimistic than run
10's at the same stage.

=================  ============================================================
Stage              Result
=================  ============================================================
Placement repair   +0.303 ns placed, +0.285 ns after repair, utilization 52.6%
Clock trees        clk_core +0.192 ns, hold +0.050 ns; 493 hold buffers
Test-mode hold     4,848 delay cells, no TAP delay chain
Global route       0 overflow; before repair -3.185 ns, after -0.776 ns (107)
Detailed route     0 markers; antennas 36, 6, 1 nets
ECO, extracted     -0.623 ns and hold -0.368 ns at the corners; 66 buffers, 5
                   resized, 114 hold buffers; estimate +0.002 ns, hold +0.052 ns
=================  ============================================================

The second antenna round's detailed route spent 40 minutes in one thread
in a guides-tiles pass before it ended clean, which made the routing stage
the longest of the run.

The clock figures of the flow's own report at the clock tree stage, on
placement parasitics at the slow corner with 1.12 times the wire
capacitance, are below. The SRAM clock pins came 0.12 to 0.22 ns ahead of
the register mean, as designed.

==========================  ========================================
Clock, corner               Run 11 range (spread)
==========================  ========================================
clk_core, slow              3.162 - 4.340 (1.179), mean 3.652
clk_core, fast              1.255 - 1.827 (0.571)
clk_link ports, slow        2.368 - 2.728 (0.207 from the mean)
==========================  ========================================

Of the clock nets, 328 still have a load on the far side of an SRAM from
their driver, and 303 of them are the tree builder's own inner nets
(``clkbuf_N_M``), which span the snapshot rows. Leaf balancing no longer
adds to them, but the tree itself is not yet built per band.

5. Sign-off
===========

The whole command ran as part of ``make signoff`` with 10 cores in 78
minutes, DRC the longest part (4,682 s), and wrote its figures to
``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, only on two pending
rows of run 10 that no longer fail; with them removed it is SIGNOFF OPEN.
Its failures are quoted below::

    OPEN  slack        75 of 78 items passed
          fail setup/func/slow_1p08V_125C: -0.46731 ns, u_core/u_weight_bank/
          read_channel[0]$_DFF_PN0_/Q to u_core/u_weight_bank/read_word[55]$_DFF_P_/D;
          3 of 20107 endpoints miss, by 0.8727 ns in all
          fail hold/mbist/fast_1p32V_m40C: -0.062246 ns, u_core/u_mbist/drain[1]
          $_DFFE_PN0P_/Q to u_core/u_mbist/done$_DFFE_PN0P_/D; 1 of 10909 miss
    FAIL  clocks       16 of 21 items passed
          fail pending/port_skew/*: nothing fails under the pending row
          fail slew/func/typ_1p20V_25C: 815.08 ps (at most 150),
          u_core/u_weight_bank/read_word[3]$_DFF_P_/CLK; 127 of 9287 pins over
    FAIL  electrical   25 of 38 items passed
          fail pending/slew/*: nothing fails under the pending row
          fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
          u_core/u_snap0/u_macro/A_DOUT[6] 85.91 fF (at most 64),
          u_core/u_snap1/dout[2]$_DFF_P_/Q 313.2 fF (at most 300)
    OPEN  routing      5 of 6 items passed
          fail top_layer: 48 nets above Metal5 (the bond-pad ports)
    PASS  drc          3 of 3 items passed, 4682 s
    PASS  lvs          24 of 24 items passed, 1758 s

Two pending rows of run 10 no longer fail (port skew and electrical slew),
which the command reports as failures of the rows themselves; both rows are
removed. The setup misses are the weight bank's read select, which runs
through the buf_1 fanout tree that global placement built (section 3, fixed
from commit 9c66928 on but not in this run). Hold in shift and capture is
met at every corner (run 10: -0.282 ns at 59 endpoints), and the one hold
miss left is in the MBIST controller in mode ``mbist``. The clock-pin slew
misses grew to 127 pins: the registers of the weight bank's read word in
the north band hang on tree nets that the tree builder drew across the
upper snapshot row. The capacitance misses are SRAM read-data pins whose
nets to their registers exceed the macro's 64 fF limit at the slow corner.

The power check took the power-virus window (209.8 to 312.2 us) as in run
10, and the drop is 0.47% on VDD (5.68 mV) and 0.38% on VSS (4.58 mV)
against 1.6%.

The sign-off figures of runs 10 and 11 compare as follows.

===========================================  ======================  ======================
Item                                         Run 10                  Run 11
===========================================  ======================  ======================
Setup, func, slow                            -0.535 ns, 11 ends      -0.467 ns, 3 ends
Setup TNS, func, slow                        -3.24 ns                -0.87 ns
Hold, shift, fast                            -0.282 ns, 59 ends      met
Hold, mbist, fast                            met                     -0.062 ns, 1 end
Port skew, tck in shift                      1.734 ns (bar 1.5)      met, TAP listed apart
Clock-pin slew, typical                      39 pins, 733 ps         127 pins, 815 ps
Slew, slow corner                            25 pins, 4.754 ns       met
Capacitance, slow corner                     11 pins, 416.5 fF       5 pins, 85.9 fF / 64
DRC                                          clean                   clean
IR drop, VDD and VSS                         0.47% and 0.36%         0.47% and 0.38%
===========================================  ======================  ======================

6. Own checks
=============

``make signoff`` ran every own check after the command and ended with an
error from two goals, the sign-off run (its verdict above) and the IR
report (below); every other goal passed, the four-state start and every
fault target included. From the restart at commit 8f0a4e9 it took 273
minutes, with run 12's routing beside it on the same machine.

On run 11's final database and netlist, ``make check-floorplan-final``
passes (the lockup latches now follow their chain heads), and so do
``scan-shift-final`` (16 chains, 9,132 flops, 1,270 shift cycles),
``check-layers`` (1,937,593 routed signal segments on Metal1 to Metal5),
``mbist-final`` (all eight SRAMs pass through the TAP, done within 5,570
core cycles, status 001) and the fault targets of the last two. ``make views`` writes and reads back every view without an error or
warning (the idle clock nets of run 10 are gone), and ``views-fault`` fails
as it must.

The own IR report (``scripts/ir_report.py`` on the command's results) finds
no tile hot spot but 96 clock buffers over the clock-cell bar, up to 12.83
mV on both rails together at 1.25 times the virus-window power (82.94 mW
with the pads), against 38 up to 12.31 mV in run 10. The wider TopMetal2
straps did not lower the drop: the worst VDD drop is 5.68 mV (run 10: 5.66)
and the worst VSS rise 4.58 mV (4.34). The worst clock buffers now sit on
the lane channel's bottom edge above the lower snapshot row, at y = 1,130
um. Since widening the mesh changed nothing, the drop that matters lies
between the rails and the straps, and the next attempt is there (more
TopMetal1 straps or rail vias over the lane channel, or clock buffers kept
apart). Its drop maps are ``11_ir_VDD.png`` and ``11_ir_VSS.png``.

7. Run 12: the repair bar at placement, routed
==============================================

Run 12 is the placement of section 3 with buf_1 barred from global
placement's repairs (flow of commit 9c66928), routed on from its global
route in a scratch folder while run 11's sign-off ran, on run 11's
synthesis, floorplan and grid (the same in content). It is not a clean
rebuild. The command's timing, clock and electrical checks ran on it
(``signoff run ... --only slack,clocks,electrical``, 4 minutes 40 seconds),
then the whole command ran on it (75 minutes) from a copy of the
configuration that points at the scratch folder, without ``--record``. DRC with fill and
density (4,509 s) and LVS pass there, and IR drop is 0.47% on VDD and
0.40% on VSS. That run fails only on the items in the table below, on the
routing item that the command gets wrong for a padded chip, and on its
record check, since the copy has no row in ``signoff.csv``. The own checks pass on it (final
floorplan, scan shift through 16 chains, signal layers, MBIST through the
TAP on its netlist) but for the IR report, which finds 32 clock buffers
over the bar, up to 12.88 mV, on the same edge as run 11's.

==========================================  ======================  ======================
Item                                        Run 11                  Run 12
==========================================  ======================  ======================
Detailed route                              0 markers, antennas     0 markers, antennas
                                            36, 6, 1                29, 3, 0
ECO, extracted at the corners               -0.623 ns, hold -0.368  -0.485 ns, hold -0.058
Test-mode ECO, extracted                    hold -0.789 ns (545)    hold -0.219 ns (311)
Flow, extracted, clk_core setup             -0.635 ns (8)           +0.123 ns
Flow, extracted, clk_core spread, slow      2.783 - 5.148 ns        2.587 - 4.072 ns
Sign-off setup, func and mbist, slow        -0.467 ns, 3 ends       +0.198 ns
Sign-off hold, worst                        mbist -0.062 ns, 1 end  shift -0.015 ns, 1 end
Sign-off port skew, worst                   met                     0.640 ns, met
Sign-off clock-pin slew, typical            127 pins, 815 ps        42 pins, 373 ps
Sign-off slew, slow                         met                     6 pins, 3.504 ns
Sign-off capacitance, slow                  5 pins, 85.91 fF / 64   met
==========================================  ======================  ======================

Setup is met in every mode and corner on run 12. What is left is one
scan hold endpoint by 15 ps (``u_core/u_lane_seq/offsets[10]`` into
``step_count[3]`` SCD at the fast corner), clock-pin slew on 42 pins
(worst ``u_core/u_lane_seq/step_first_d2``) from the tree nets that span
the snapshot rows, and slew on one combiner net of 6 pins at the slow
corner (``u_core/u_combiner/_5063_``). These and the IR clock-cell hot
spots are the next work, with a clock tree built per band as the fix for
the clock slew.
