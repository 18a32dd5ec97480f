..
   ===========================================================================
   13_band_tree.rst    Band clock tree, finer grid and a clean rebuild
   ===========================================================================

####################################################
Run 13: band clock tree, finer grid, clean rebuild
####################################################

1. Setup
========

Run 13 is a rebuild in a fresh clone with an empty build folder and an
empty home folder. ``make gds THREADS=12`` ran at commit 45e6e94 (81
minutes). A first pass of the command's timing, clock and electrical checks
on that build found a scan lockup latch at 360 fF against 300, so commit
2b7c814 added an electrical repair to the test-mode ECO. Pulled into the
clone, it made ``make gds`` run the test-mode ECO and the later stages
again (25 minutes), since that script was the only input that changed.
``signoff/pending`` was then set to the failures of a second pass (the
file of commit 7cf301b, which changes nothing else), and ``make signoff
THREADS=6 SIGNOFF_ARGS="-j 6 --record"`` ran the command and the own
checks. The RTL is that of the freeze (5154cd2).

2. Causes and fixes
===================

**Clock tree across the snapshot rows.** The tree builder drew one tree
over the whole core, and its inner nets spanned the snapshot rows: 303 of
them in run 11, and in run 12 a net from a buffer above the lower snapshot
row (1,731, 1,126 um) to a register and five leaf buffers below it gave 373
ps of clock-pin slew at the typical corner. The core tree is now built band
by band. The clock mux stands below the middle gap of the snapshot rows, a
buf_16 trunk runs from it through the gap to a tap in each band, each tap
gets its own tree, and the bands are balanced by stages at the head of the
early trunks. Clock gates move to the centre of their registers in the band
that holds most of them.

**Rail drop.** OpenROAD's own static analysis of run 12's placement, with
sources at the pad connections and a fixed input activity, put about 12 of
the 17 mV of the worst lane-channel drop on the Metal1 rails between two
via stacks of one net, 100 um apart. The TopMetal1 straps, which carry the
stacks, are now 4 um at 50 um instead of 8 um at 100 um, which keeps the
metal and the routing that the stacks take. The same analysis then gave
8.68 mV on VDD (was 16.61) and 7.97 mV on VSS (was 16.94).

**Slew on nets round an SRAM.** Three combiner nets of two pins ran from
below ``u_snap1`` to above it, routed round the macro's end (1,100 to 1,244
um), with drivers that have no larger size (a22oi_1, xnor2_1). repair_design
buffers along a straight tree over the macro and found nothing to do. Each
ECO now puts a buf_4 beside every driver still over its slew limit.

**Scan input hold.** Run 12's one shift hold miss was a register output
wired straight to a scan input (``offsets[10]`` to ``step_count[3]`` SCD).
Hold repair gave up on it at margins of 0.05 and 0.1 ns (RSZ-0064), so the
test-mode ECO now puts a delay cell (dlygate4sd2_1) on each scan input still
under the margin. On run 12's final chip this took the endpoint from
-0.057 to +0.076 ns with the shift setup of that pin at 47.27 ns.

**Liberty.** The sign-off command times the standard cells from the flow
platform's copy of the kit's Liberty (revision 0.1.3), the flow read the
kit's own (0.1.4), and the two differ by 0.041 ns on run 12's scan hold
path. Every stage now reads the platform's copy. The platform's SRAM view
writes a capacitance limit as a string, which the resizer reads as zero
(RSZ-0169), so the SRAMs stay on the kit's views, which are otherwise the
same.

3. Tried and dropped
====================

On run 12's placement, branches of buf_8 repeaters from each clock gate
through the gap to its registers in other bands took clock nets across an
SRAM from 211 to 97, but put those registers up to 1.8 ns behind the gate's
own: the register range grew to 3.28 to 5.97 ns at the slow corner and the
link clock's to 1.86 to 4.90 ns. They were dropped for moving the gates.

Wider TopMetal1 straps at the old pitch (20 to 24 um, with the rail stacks
held to their old width) lowered the worst drop of that analysis by 6 to
11% only, and needed an edit of the via arrays after the grid generator.

4. Flow results
===============

The stage figures of run 13 are below, in mode ``func``, setup at the slow
corner and hold at the fast one, with each stage's parasitics and the
corner spread of wire capacitance, against run 11 (the last clean rebuild).

=================  ==========================================  =========================================
Stage              Run 11                                      Run 13
=================  ==========================================  =========================================
Placement repair   +0.285 ns, utilization 52.6%                +0.026 ns
Clock trees        +0.192 ns, hold +0.050 ns; 493 hold bufs    +0.205 ns, hold +0.051 ns; 304 hold bufs
Test-mode hold     4,848 delay cells                           3,129 delay cells
Global route       0 overflow; -3.185 ns before repair,        0 overflow; -0.957 ns before repair,
                   -0.776 ns (107) after                       +0.006 ns after (clk_link -0.177, 2)
Detailed route     0 markers; antennas 36, 6, 1 nets           0 markers; antennas 30, 0 nets
ECO, extracted     -0.623 ns, hold -0.368 ns before repair     +0.052 ns, hold +0.020 ns before repair
Flow, final        -0.635 ns (8)                               +0.052 ns, hold +0.045 ns
=================  ==========================================  =========================================

The functional ECO found 37 slew, 17 fanout and 31 capacitance violations
and inserted 39 buffers in 63 nets, 8 slew buffers beside their drivers and
12 hold buffers. The test-mode ECO found hold at +0.003 ns before repair,
inserted 6 buffers for 24 capacitance violations and 9 hold buffers, and
needed no scan-input delay cell.

The clock figures of the flow's own report are below, at the clock tree
stage on placement parasitics and at the end on the extraction, both at the
slow corner with 1.12 times the wire capacitance.

=============================  ======================  ======================
Clock, corner                  Run 11                  Run 13
=============================  ======================  ======================
clk_core, tree stage, slow     3.162 - 4.340 (1.179)   3.162 - 4.123 (0.960)
clk_core, tree stage, fast     1.255 - 1.827 (0.571)   1.305 - 1.779 (0.473)
clk_core, extracted, slow      2.783 - 5.148 (2.365)   2.674 - 3.663 (0.989)
clk_core, extracted, fast      not recorded            0.991 - 1.426 (0.435)
Clock nets across an SRAM      328                     225
=============================  ======================  ======================

The SRAM clock pins came 0.11 to 0.20 ns ahead of the register mean at the
slow corner on the extraction, but for the two delay-line SRAMs, which
found no tree net of the north band inside the window within reach and took
the nearest in arrival, 0.62 and 0.65 ns ahead. Their write paths have
several nanoseconds to spare, and setup and hold are met on them.

Of the clock nets that the flow's report finds across an SRAM (225), three
are on the free tree and the rest are gated trees, nearly all of the 16
weight bank gates. Each of these clocks about 128 registers in the lane
channel and as many in the north band, so its tree spans the upper
snapshot row.

5. Sign-off
===========

``make signoff`` ran the whole command with 6 cores and ``--record`` in 73
minutes, DRC the longest part (4,385 s), and wrote its figures to
``runs/signoff.csv``. Its verdict is SIGNOFF OPEN, with the three items of
``signoff/pending`` open and nothing else failing::

    PASS  slack        78 of 78 items passed
    OPEN  clocks       16 of 20 items passed
          fail slew/func/typ_1p20V_25C: 351.27 ps (at most 150),
          u_core/u_weight_bank/g_bank[1].bank[124]$_DFF_P_/CLK; 52 of 9287 pins over
    OPEN  electrical   29 of 37 items passed
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_scan_lockup_25/Q
          361 fF (at most 300), u_core/u_snap1/dout[20]$_DFF_P_/Q 306.3 fF (at most 300)
    OPEN  routing      5 of 6 items passed
          fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at 2050.000 105.000 um, ...
    PASS  ir           2 of 2 items passed
    PASS  lvs          24 of 24 items passed
    PASS  drc          3 of 3 items passed, 4385 s
    SIGNOFF OPEN camden (not signed off): 25 passed; open: routing, clocks, electrical

Setup and hold are met in every mode at every corner, and the port skew of
both test and link clocks is within its bar. The clock-pin slew misses are
the weight bank's gated trees across the upper snapshot row. The
capacitance misses are two lockup latches and one SRAM read-data register,
whose wires are routed round a snapshot row while repair estimates them
straight over the macro. The test-mode ECO's own electrical repair, added
after a first pass of the timing checks on this build, found 24
capacitance violations and buffered 28 nets but left these three.

The figures of runs 11 and 13 compare as follows.

===========================================  ======================  ======================
Item                                         Run 11                  Run 13
===========================================  ======================  ======================
Setup, func and mbist, slow                  -0.467 ns, 3 ends       +0.052 ns
Hold, worst                                  mbist -0.062 ns, 1 end  +0.045 ns (func, fast)
Port skew, tck in shift, slow                met                     0.738 ns (bar 1.5)
Clock-pin slew, typical                      127 pins, 815 ps        52 pins, 351 ps
Slew, slow corner                            met                     met
Capacitance, slow corner                     5 pins, 85.9 fF / 64    3 pins, 361 fF / 300
DRC and LVS                                  clean, pass             clean, pass
IR drop, VDD and VSS                         0.47% and 0.38%         0.41% and 0.33%
Power over the virus window                  82.94 mW                79.20 mW
===========================================  ======================  ======================

6. Own checks
=============

``make signoff`` then ran every own check, and each passed, the fault
targets included. On run 13's databases ``make check-floorplan`` finds a
placed utilization of 52.7% and band densities of 0.32, 0.51 and 0.33
(south, lane, north), and ``check-floorplan-final`` 58.1% after the tree
and repairs, with 16 chains of 570 to 571 flops and none of the 149
TopMetal2 lines too close to a wide neighbour. ``scan-shift-final``
flushes 16 chains of 9,132 flops in 1,270 shift cycles, ``check-layers``
finds 1,796,803 routed signal segments, all on Metal1 to Metal5, and
``mbist-final`` reads a pass for all eight SRAMs through the TAP, done
within 5,570 core cycles (status 001), while the stuck-bit copy fails on
``u_dly1`` alone.

The own IR report (``make ir-report``) finds no hot spot. The worst clock
cell, a buf_16 of the lane band's tree beside the gap at (1,409, 1,334) um,
sees 11.04 mV over both rails at 1.25 times the virus-window power, against
the bar of 12 mV (run 11: 96 cells over the bar, up to 12.83 mV), and the
worst tile 6.11 mV on VDD. The sign-off drop fell less than OpenROAD's own
analysis had shown (4.89 mV on VDD against run 11's 5.68, and 3.97 mV on
VSS against 4.58), since that analysis fed the grid at the east and west
ring sides only and ran at three times the virus activity. The drop maps are ``13_ir_VDD.png`` and
``13_ir_VSS.png``.

7. Attempts by class
====================

The classes of the closure work stand as follows after run 13.

==================  =========================================================  ==========
Class               Attempts                                                   State
==================  =========================================================  ==========
Core clock tree     leaf balancing (run 10), no balancing across an SRAM       open
                    (run 11), band tree with gates moved (run 13); gate
                    copies in commit d6fac15 are the fourth
Setup               lane fences, corner parasitics, repair bar at placement    closed
Scan timing         chain order (run 10), test-mode hold ECO (run 11),         closed
                    scan-input delay cells (run 13)
Electrical          corner parasitics (run 11), slew buffers beside drivers    slew closed,
                    and a test-mode electrical repair (run 13)                 capacitance
                                                                               open
DRC                 fill (runs 09 and 10)                                      closed
IR clock cells      virus window (run 10), wider TopMetal2 (run 11),           closed
                    TopMetal1 at half pitch (run 13)
==================  =========================================================  ==========

8. Not run or not checked
=========================

The gate copies of commit d6fac15 were judged at the clock tree stage on
run 12's placement only (section 3 and the commit), not in run 13. The
SRAM clock offsets of the two delay-line
SRAMs lie outside the 0.1 to 0.3 ns window of the plan, which no check
holds them to.

9. Release bars
===============

The command's release bars ran once on run 13's build, ``signoff run
signoff/camden.toml --release`` with 4 cores (39 minutes). A release allows
nothing open, so it ended in SIGNOFF FAIL on the three pending items
(routing, clocks, electrical), with every other check passing, DRC and LVS
included, and the record check finding every main figure within 2% of
``runs/signoff.csv``. Release 1.0 was therefore not made::

    FAIL  routing      5 of 6 items passed
    FAIL  clocks       16 of 20 items passed
    PASS  lvs          24 of 24 items passed
    PASS  drc          3 of 3 items passed, 2314 s
    PASS  record       31 of 31 items passed
    SIGNOFF FAIL camden (not signed off): 26 passed; failed: routing, clocks, electrical
