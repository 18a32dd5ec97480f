..
   ===========================================================================
   20_rebuild.rst    One-pass rebuild of release 1.2, far-pin leaf trial
   ===========================================================================

#############################################
Run 20: one-pass rebuild of release 1.2
#############################################

1. Run 20
=========

Release 1.2's chip, run 19e, was built in two steps: run 19 from a clean
checkout through the detailed route, and the ECO stages of the release's
flow on that database. Run 20 builds the release's flow in one pass.
Commit 25487b3 was cloned afresh, with an empty build folder and an empty
home folder, and ``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"``
ran there. Commit 25487b3 differs from the release commit, 8f86175, only in
the README and the integration notes, so its RTL, constraints, flow and
sign-off configuration are the release's.

The run took 177 minutes: 91 to the GDS, 63 in the sign-off command and 23
in the own checks. The functional ECO printed run 19e's lines, its four
far-pin leaves among them, and every stage ran as in runs 19 and 19e.

The final netlist and DEF equal run 19e's apart from 22 net names. They
are the result bits of a saturation function in ``combiner.v``, whose
names synthesis takes from the source file's path, and so from the
checkout's folder. Every other net, every cell and every wire is the same.

2. Sign-off
===========

The sign-off command ended in SIGNOFF OPEN with the routing tool row as
the only item open::

    PASS  electrical   37 of 37 items passed, 150 s
    PASS  slack        78 of 78 items passed, 154 s
    PASS  clocks       20 of 20 items passed, 216 s
    PASS  power        5 of 5 items passed, 353 s
    OPEN  routing      5 of 6 items passed, 572 s
            fail top_layer: 48 nets above Metal5: clk_core on TopMetal2
            at 2050.000 105.000 um, ...
    PASS  ir           2 of 2 items passed, 573 s
    PASS  lvs          24 of 24 items passed, 1403 s
    PASS  drc          3 of 3 items passed, 3805 s
    SIGNOFF OPEN camden (not signed off): 27 passed; open: routing; not
    applicable: lock, frozen, rebuilt, levels, faults, record

The routing row was tried again and still counts the 48 bond-pad ports on
TopMetal2 as signal wiring above Metal5. Each of the 159 figures of the
report equals run 19e's, except the RTL simulation's run time (3.42 s
against 3.44 s). The main ones are below.

===========================================  =================  =================
Item                                         Run 19e            Run 20
===========================================  =================  =================
Verdict                                      OPEN, tool row     OPEN, tool row
Setup, func and mbist, slow                  +0.160 ns          +0.160 ns
Hold, worst over every mode, fast            +0.036 ns (func)   +0.036 ns (func)
Port skew, clk_link and tck                  0.450, 1.296 ns    0.450, 1.296 ns
Clock-pin slew, typical (bar 150 ps)         123.73 ps          123.73 ps
DRC, LVS                                     0, pass            0, pass
IR drop, VDD and VSS                         0.40% and 0.34%    0.40% and 0.34%
Power over the virus window                  80.13 mW           80.13 mW
===========================================  =================  =================

``--record`` wrote ``runs/signoff.csv`` byte for byte as run 19e had.

3. Own checks
=============

``make signoff`` ran the own checks after the command. Every one passes
with run 19e's figures, except ``clock-spread``, which fails on its aim
as it did on run 19e.

=============================  ====================================================================
Check                          Run 20
=============================  ====================================================================
``four-state``                 Pass
``check-floorplan``            Pass, utilization 52.8% placed
``check-floorplan-final``      Pass, 56.8% final, 9,130 of 9,130 scan flops on the chains, 0 of 149
                               TopMetal2 lines too close
``scan-shift-final``           Pass, 16 chains, 1,270 shift cycles
``check-layers`` and fault     Pass, 1,801,922 routed signal segments and vias on Metal1 to Metal5
``mbist-final`` and fault      Pass, all eight SRAMs within 5,570 core cycles, status 001
``views`` and ``views-fault``  Pass
``clock-spread``               FAIL on its aim: 0.415 ns at the slow corner (0.192 ns fast)
``clock-spread-fault``         Pass, 1.835 ns with the fault
``ir-report`` and fault        Pass, no hot spot; worst tile 6.00 mV, worst clock cell 10.85 mV
                               against 12, at 1.25 times the load
``lane-gate`` and fault        Pass, seeds 1 to 3; the four faults fail
=============================  ====================================================================

``make power-typical`` and ``make sram-power`` were not run again, since
the netlist is run 19e's. Their release 1.2 figures are in the record of
run 19 (sections 6 and 9).

4. Release bars
===============

``signoff run signoff/camden.toml --release -j 12 --out
build/signoff_release`` ran in run 20's clone after ``make signoff``, 25
minutes with DRC at 1,503 s::

    FAIL  routing      5 of 6 items passed, 571 s
            fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at
            2050.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1399 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL camden (not signed off): 28 passed; failed: routing; not
    applicable: lock, frozen, rebuilt, levels, faults

This is release 1.2's verdict from run 19e. The bars allow nothing open,
so the routing tool row fails them alone, and the record check finds all
31 main figures within 2% of ``runs/signoff.csv``. The design is not
signed off.

5. Setup on the views with the kit's Liberty
============================================

The views check times the hand-off netlist and SPEF with the kit's own
Liberty (revision 0.1.4), and notes the worst path of each corner. On
release 1.2 its note at the slow corner reads::

    note  slow func setup worst slack -0.106 ns at
          u_core/u_snap_ctl/g_queue[0].u_gate/u_gate/GATE

The sign-off command and the flow time the same chip with the flow
platform's copy of that Liberty (revision 0.1.3) and give +0.160 ns. The
views of run 20 were timed again in two sessions, the same netlist, SPEF
and SDC, once with each revision, at the slow corner in mode ``func``.

===========================================  =================  =================
Figure                                       Revision 0.1.3     Revision 0.1.4
===========================================  =================  =================
Worst setup slack                            +0.160 ns          -0.106 ns
Endpoints below zero                         0                  11
Total negative slack                         0                  -0.639 ns
===========================================  =================  =================

All eleven endpoints are enables of the snapshot queue's clock gates
(``g_queue[*].u_gate``). On the worst path the 29 cells from the
register's output to the gate take 0.23 ns longer with revision 0.1.4, the
launch clock and the register's clock-to-output 0.04 ns longer, and the
capture clock and the gate's setup time differ by less than 0.01 ns.
These are the paths whose margin the tree's balancing took (record of run
19, section 5), and release 1.1 read +0.184 ns on its views with the kit's
revision. The
sign-off is not affected, because the command chooses the platform's
copy, but a user who times the views with the kit's files finds these
paths failing. The flow repairs against the platform's copy alone, and
repair against both revisions, or a shorter path to the queue gates'
enables, is the fix that remains.

6. Trial: far-pin leaves beside their leaf
==========================================

Release 1.2's functional ECO hangs each far group of clock pins on a new
buf_8 below the old leaf, and only pins over 220 ps at the slow corner
count. On run 19e the two leaves so made under a balancing stage held the
two latest registers of the chip (4.356 ns on the views against a mean of
4.150 ns), and 53 clock pins stayed over 150 ps at the slow corner (worst
180.1 ps at ``u_dly0``'s clock pin in the flow's extraction). The trial
changes the ECO's step. Every clock pin over 150 ps at the slow corner,
SRAMs included, is grouped by place as before, and each group's buf_8 is
fed from the net that feeds the old leaf, so that it copies the leaf
rather than adding a stage. A clock gate's own net keeps the new leaf
below it. Both trials below ran on run 19e's detailed-route database in a
scratch clone, through the ECO, extraction, test-mode ECO and finish
stages, and are judged by the flow's final report.

Trial H1 also trimmed the early tail. Every subtree whose registers all
came more than 0.28 ns before the latest got a buf_1 ahead of it, while
its own latest register stayed inside that window. The stage estimated
4.012 to 4.298 ns after five buf_1 stages, but the routed chip read 3.937
to 4.368 ns. A buf_1 next to a clock gate gives the gate a sharp input
(73 ps, against 139 to 287 ps at the other streams' slot gates), and the
gate's own delay falls from about 0.31 ns to 0.19 ns, which takes back the
buf_1's delay, so the stream 0 slot gate's registers did not move. The trim's decisions also rested on the placement estimate
of every net it touched, in place of the extracted wire. The copies
worked: no clock pin stayed over 150 ps. But two registers that release
1.2's leaves had taken, which hang behind two balancing stages of buf_2,
stayed the latest (4.368 ns), and nine old leaves and stages were left
driving nothing, since all their pins had gone to copies.

Trial H2 drops the trim, removes a leaf that is left without loads, and
gives a buf_2 balancing stage that feeds copies the size of a leaf.

The flow's final figures of both trials are below against run 19e. Trial
H2's test-mode ECO and finish ran at 12 threads, H1's at 3.

==========================================  ================  ================  ================
Flow figure (final chip)                    Run 19e           Trial H1          Trial H2
==========================================  ================  ================  ================
``clk_core`` registers, slow                3.910 to 4.321    3.937 to 4.368    3.909 to 4.278
``clk_core`` spread, slow and fast          0.411, 0.195 ns   0.431, 0.189 ns   0.369, 0.195 ns
Clock pins over 150 ps, slow                53 (180.1 ps)     0 (144.7 ps)      0 (144.7 ps)
Setup, ``clk_core`` and ``clk_link``        +0.160, +0.328    +0.160, +0.332    +0.160, +0.332
Hold, worst, fast                           +0.036 ns         +0.023 ns         +0.023 ns
Link port registers, worst from mean        0.188 ns          0.183 ns          0.187 ns
Clock nets across an SRAM box               21                20                20
==========================================  ================  ================  ================

Trial H2's views were written and read by ``scripts/clock_spread.tcl``
as ``make clock-spread`` does, one corner a session, with the kit's
Liberty.

==========================================  ================  ================
Views figure                                Run 19e           Trial H2
==========================================  ================  ================
``clk_core`` registers, slow                3.941 to 4.356    3.940 to 4.310
``clk_core`` spread, slow and fast          0.415, 0.192 ns   0.370, 0.192 ns
Clock-pin slew, slow, registers and SRAMs   180.8, 182.6 ps   146.9, 142.6 ps
Clock-pin slew, fast, registers and SRAMs   95.0, 81.1 ps     60.9, 62.5 ps
==========================================  ================  ================

In trial H2 no clock pin is over 150 ps at the slow corner, and the two
registers behind the balancing stages are no longer the latest. The
latest registers are now on ordinary leaves of the north band and the
lane array and on one snapshot mark gate (4.26 to 4.28 ns), and the earliest are still those of stream
0's slot gate (3.909 ns), which H1's buf_1 did not move. The spread falls
from 0.411 to 0.369 ns, still over the aim of 0.3 ns, so this is the fifth
change that misses it. The worst hold path moves to ``u_dly0``'s address
(+0.023 ns at the fast corner), since that SRAM's clock pin now has a
copy of its leaf and its clock comes later. It was not read at the
ECO's own stage, where the hold repair works to a margin of 0.05 ns. The
early subtree needs a delay that does not sharpen the gate's input, such
as a smaller leaf behind the gate.

Trial H2's chip was streamed to GDS and the sign-off command ran on it
in the scratch clone without ``--record``, 65 minutes, DRC at 3,922 s::

    OPEN  routing      5 of 6 items passed, 564 s
    PASS  lvs          24 of 24 items passed, 1506 s
    PASS  drc          3 of 3 items passed, 3922 s
    SIGNOFF OPEN camden (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, rebuilt, levels, faults

===========================================  =================  =================
Item                                         Run 20             Trial H2
===========================================  =================  =================
Setup, func and mbist, slow                  +0.160 ns          +0.160 ns
Hold, worst over every mode, fast            +0.036 ns (func)   +0.023 ns (func)
Clock-pin slew, typical (bar 150 ps)         123.73 ps          90.30 ps
Port skew, worst (tck in shift, bar 1.5)     1.296 ns           1.349 ns
Power over the virus window                  80.13 mW           80.25 mW
Clock trees over the virus window            15.79 mW           15.90 mW
IR drop, VDD                                 0.40%              0.40%
Cells placed                                 86,143             86,174
===========================================  =================  =================

The record check, against ``runs/signoff.csv``, passes as well. Trial H2
is thus a candidate for the next release's ECO, with hold and the ``tck``
port skew to watch, but it was built from run 19e's database in two steps
and not in a clean pass, and the own checks other than the spread measure
were not run on it.

The patches are ``20_trials/leaf_copies_trim.patch`` (H1) and
``20_trials/leaf_copies.patch`` (H2), each against ``flow/12_eco.tcl`` of
release 1.2. Neither is in the release.

7. What was not run
===================

Run 20 took no change of design or flow, so the targets of release 1.2
stand as run 19e gave them, and the routing tool row keeps the design
from being signed off. ``power-typical`` and ``sram-power`` were not run
on run 20. Trial H1 was judged by the flow's own report and extraction
alone, and trial H2 also by its views' spread and a sign-off run. No scan test patterns have been
generated.
