..
   ===========================================================================
   14_gate_copies.rst    Clock gate copies, clean rebuild to sign-off
   ===========================================================================

##################################################
Run 14: clock gate copies, clean rebuild
##################################################

1. Setup
========

Run 14 is a rebuild of commit d6fac15 in a fresh clone with an empty build
folder and an empty home folder: ``make gds THREADS=8`` (155 minutes, with
run 13's sign-off and a CI run beside it on the same machine), then ``make
signoff THREADS=10 SIGNOFF_ARGS="-j 10 --record"`` in the same clone.
Between the two, ``signoff/pending`` was set to the failures of a first
pass of the command's timing, clock, electrical and routing checks on the
same build (the file of commit 1ab6ddc, which changes nothing else). The
RTL is that of the freeze (5154cd2). The flow differs from run 13's in the
clock tree stage only, and from 2b7c814 in nothing else.

2. Cause and fix
================

Run 13's clock-pin slew misses (52 pins, up to 351 ps at the typical
corner) were all on the weight bank's gated trees. Each of the 16 weight
bank gates clocks about 128 registers in the lane channel and as many in
the north band, so with the gate in one band its tree crossed the upper
snapshot row. A gate with at least eight registers in another band now
gets a copy there, on the same clock, enable and test enable, which takes
those registers, and both copies hang on their bands' taps. On run 12's
placement at the clock tree stage this took the clock nets across an SRAM
from 211 to 44 and the register spread from 1.149 to 0.506 ns at the slow
corner, and the command's equivalence, structure and crossing checks
passed on that database.

3. Flow results
===============

The stage figures of runs 13 and 14 are below, in mode ``func``, setup at
the slow corner and hold at the fast one, with each stage's parasitics and
the corner spread of wire capacitance.

=================  =========================================  =========================================
Stage              Run 13                                     Run 14
=================  =========================================  =========================================
Clock trees        +0.205 ns, hold +0.051 ns; 304 hold bufs   +0.207 ns, hold +0.050 ns; 325 hold bufs
Test-mode hold     3,129 delay cells                          2,682 delay cells
Global route       0 overflow; -0.957 ns before repair,       0 overflow; -0.452 ns before repair,
                   +0.006 ns after                            +0.006 ns after
Detailed route     0 markers; antennas 30, 0 nets             0 markers; antennas 39, 3, 2 nets
ECO, extracted     +0.052 ns, hold +0.020 ns before repair    +0.282 ns, hold +0.004 ns before repair
Flow, final        +0.052 ns, hold +0.045 ns                  +0.290 ns, hold +0.052 ns
=================  =========================================  =========================================

The clock tree stage copied 22 gates into a second band and moved 233
gates to their registers. The clock figures of the flow's own report, at
the slow corner with 1.12 times the wire capacitance, are below.

=============================  ======================  ======================
Clock, corner                  Run 13                  Run 14
=============================  ======================  ======================
clk_core, tree stage, slow     3.162 - 4.123 (0.960)   3.230 - 3.754 (0.524)
clk_core, extracted, slow      2.674 - 3.663 (0.989)   2.740 - 3.280 (0.541)
clk_core, extracted, fast      0.991 - 1.426 (0.435)   1.043 - 1.269 (0.225)
Clock nets across an SRAM      225                     52
SRAM clocks ahead of the mean  0.11 - 0.65 ns          0.02 - 0.31 ns
=============================  ======================  ======================

The spread over the registers at the slow corner is 0.54 ns, against the
aim of 0.3 ns. It is the difference between the bands' trees and between
gated and free branches that leaf balancing leaves within its tolerance of
0.08 ns of the median, plus the tree builder's own skew inside each band.

4. Sign-off
===========

``make signoff`` ran the whole command with 10 cores and ``--record``
beside run 13's release bars, in 82 minutes, DRC the longest part. Its verdict is SIGNOFF FAIL, on one net that
breaks an antenna rule and that no pending row names. The clock-pin slew
and capacitance items of run 13 pass, and the only other item open is the
routing tool row::

    FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: u_core/u_lane_seq/_02381_ on Metal2
          at u_core/u_lane_seq/_07575_/A (ratio 214.66, at most 200.00)
    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  clocks       20 of 20 items passed
    OPEN  routing      5 of 6 items passed
          fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at 2050.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1891 s
    PASS  drc          3 of 3 items passed, 4861 s
    SIGNOFF FAIL camden (not signed off): 26 passed; failed: antenna; open: routing

The antenna net is a two-pin net from an inverter in the south band (1,427,
866 um) to a NOR gate just above the lower snapshot row (1,418, 1,126 um),
through the middle gap of that row, which the band tree's trunk now shares.
The test-mode ECO routed it again, and its antenna rounds found it in each
of the three rounds (2, 1 and 1 nets). Nine diodes now stand beside the
gate, but the Metal2 piece that reaches it still has a ratio of 214.66, so
the stage ended with one violation in its own report
(``12_eco_test_antennas.rpt``), which the stage does not fail on. The next
fix is a buffer or a layer change on such a net where it leaves the gap,
and a stage that stops when its last antenna round is not clean.

Run 14's figures are not in ``runs/signoff.csv``, which keeps run 13's,
the recorded run whose verdict is OPEN.

The figures of runs 13 and 14 compare as follows.

===========================================  ======================  ======================
Item                                         Run 13                  Run 14
===========================================  ======================  ======================
Setup, func and mbist, slow                  +0.052 ns               +0.290 ns
Hold, worst (func, fast)                     +0.045 ns               +0.052 ns
Port skew, clk_link, slow (bar 0.744)        0.271 ns                0.241 ns
Port skew, tck in shift, slow (bar 1.5)      0.738 ns                0.529 ns
Clock-pin slew, typical (bar 150 ps)         52 pins, 351 ps         met, worst 121.6 ps
Capacitance, slow                            3 pins, 361 fF / 300    met
Antenna                                      met                     1 net, 214.66 / 200
DRC and LVS                                  clean, pass             clean, pass
IR drop, VDD and VSS                         0.41% and 0.33%         0.41% and 0.34%
Worst clock cell, own IR report              11.04 mV (bar 12)       11.14 mV (bar 12)
Power over the virus window                  79.20 mW                79.47 mW
===========================================  ======================  ======================

5. Own checks
=============

``make signoff`` goes on with the own checks after the command. At the
time of this record ``check-floorplan`` (utilization 52.7%, as in run 13),
``check-floorplan-final`` (16 chains of 570 to 571 flops, no TopMetal2
spacing fault in 149 lines), ``scan-shift-final`` (16 chains, 9,132
flops, 1,270 shift cycles), ``check-layers`` (1,792,499 routed signal
segments, all on Metal1 to Metal5) and ``mbist-final`` (all eight SRAMs
pass through the TAP, done within 5,570 core cycles, status 001) had
passed, and the IR report (``scripts/ir_report.py`` on this run's sign-off
folder) finds no hot spot, with the worst clock cell at 11.14 mV against
12. The MBIST fault target and the view checks of run 14 had not finished
and are not reported here.

6. Not run or not checked
=========================

The clock tree stage of run 14 is that of commit d6fac15. The stage at
later commits computes its load centres in one procedure, which gave the
same results on run 12's placement but has not run on run 14's. The
antenna net has no fix yet. The release bars were not run on run 14.
