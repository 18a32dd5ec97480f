..
   ===========================================================================
   18_release.rst    Clean rebuild for release 1.1
   ===========================================================================

###############################
Run 18: release 1.1
###############################

1. Run
======

Run 18 built the chip from a fresh clone of commit 7020247 with an empty
build folder and an empty home folder, at 12 threads throughout. Commit
7020247 carries run 17's flow and sign-off setting together with the
test-mode ECO's capacitance buffering (commits 58d5a54 and d16484d), which
run 17 lacked. ``make gds THREADS=12`` ran every stage from synthesis to
the GDS in 162 minutes. ``make signoff THREADS=12 SIGNOFF_ARGS="-j 12
--record"`` followed in the same clone, and ``signoff run
signoff/camden.toml --release -j 12 --out build/signoff_release`` started
as soon as the sign-off command had written ``runs/signoff.csv``, beside
the own checks. ``make power-typical`` ran on the views that ``make
signoff`` wrote. Beside the build, the third change for the SRAM crossings
(section 6) ran at 3 threads. The RTL is that of the freeze.

Every stage up to the detailed route printed run 17's lines: the tree
stage's balancing rounds, 2,676 hold buffers in the test-mode hold repair,
antenna rounds of 30, 5 and 1 nets, one net split and no marker, and the
global route's timing to the digit. The functional ECO left no antenna net
and no marker. The test-mode ECO found 16 capacitance violations with its
20% margin and put a buf_4 beside each of five drivers within 90% of the
limit at the slow corner, the two pins that failed run 17 among them::

    capacitance buffer beside u_core/u_snap1/dout[20]$_DFF_P_/Q
    capacitance buffer beside u_scan_lockup_5/Q
    capacitance buffer beside u_core/u_snap1/dout[22]$_DFF_P_/Q
    capacitance buffer beside u_core/u_lane_seq/read_lane[2]$_DFFE_PN0P_/Q
    capacitance buffer beside u_core/u_snap1/dout[17]$_DFF_P_/Q
    capacitance buffers beside their drivers 5

Its antenna rounds found 4, 1 and 0 nets. The flow's final figures are
below.

========================================  ================  ================  ================
Flow figure (final chip)                  Run 16            Run 17            Run 18
========================================  ================  ================  ================
Setup, ``clk_core``, slow                 +0.337 ns         +0.348 ns         +0.348 ns
Setup, ``clk_link``, slow                 +0.330 ns         +0.212 ns         +0.215 ns
Hold, worst, fast                         +0.053 ns         +0.047 ns         +0.050 ns
``clk_core`` registers, slow              2.740 to 3.274    2.789 to 3.508    2.789 to 3.507
``clk_core`` spread, slow and fast        0.534, 0.223 ns   0.719, 0.243 ns   0.718, 0.243 ns
Clock nets across an SRAM box             52                50                50
========================================  ================  ================  ================

2. Sign-off
===========

``make signoff`` took 99 minutes. The sign-off command ran for 76 minutes
of it, DRC the longest part at 4,570 s, and ended in SIGNOFF OPEN with the
routing tool row as the only item open::

    PASS  electrical   37 of 37 items passed, 210 s
    PASS  slack        78 of 78 items passed, 223 s
    PASS  clocks       20 of 20 items passed, 303 s
    PASS  power        5 of 5 items passed, 492 s
    PASS  ir           2 of 2 items passed, 778 s
    OPEN  routing      5 of 6 items passed, 790 s
            fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at
            2050.000 105.000 um, ... [open: tool: ...]
    PASS  lvs          24 of 24 items passed, 2072 s
    PASS  drc          3 of 3 items passed, 4570 s
    SIGNOFF OPEN camden (not signed off): 27 passed; open: routing; not
    applicable: lock, frozen, rebuilt, levels, faults, record

The routing row is the command's count of the 48 bond-pad ports on
TopMetal2 as wiring above Metal5, as in runs 14 to 17. It was tried again
on this chip and stays in ``signoff/pending``. ``make check-layers``
stands in for it. The capacitance check that failed run 17 passes at every
corner. The main figures are below against run 16 (release 1.0) and run
17. The power and IR figures of runs 17 and 18 carry the SRAMs counted by
enable state, and run 16's do not.

===========================================  =================  =================  =================
Item                                         Run 16             Run 17             Run 18
===========================================  =================  =================  =================
Verdict                                      OPEN, tool row     FAIL, capacitance  OPEN, tool row
Setup, func and mbist, slow                  +0.330 ns          +0.212 ns          +0.215 ns
Hold, worst over every mode, fast            +0.052 ns (shift)  +0.042 ns (shift)  +0.041 ns (shift)
Port skew, clk_link, slow (bar 0.744)        0.241 ns           0.260 ns           0.259 ns
Port skew, tck in shift, slow (bar 1.5)      0.526 ns           0.692 ns           0.693 ns
Clock-pin slew, typical (bar 150 ps)         121.78 ps          138.40 ps          137.91 ps
Capacitance, slow                            met                2 pins over        met
Slew, every corner                           met                met                met
Antenna, DRC, LVS                            met, 0, pass       met, 0, pass       met, 0, pass
IR drop, VDD and VSS                         0.41% and 0.34%    0.39% and 0.32%    0.39% and 0.32%
Power over the virus window                  79.47 mW           77.86 mW           77.86 mW
Clock trees over the virus window            26.89 mW           14.44 mW           14.44 mW
SRAMs over the virus window                  8.33 mW            19.47 mW           19.47 mW
Cells placed, utilization                    84,925, 58.0%      84,911, 56.3%      84,917, 56.3%
===========================================  =================  =================  =================

The power groups over the virus window are 14.44 mW of clock trees, 25.66
mW of registers, 15.74 mW of combinational logic, 19.47 mW of SRAMs and
2.56 mW of pad cells. At run 16's SRAM accounting (8.33 mW) run 18 would
draw 66.73 mW, 12.74 mW under run 16, so the virus window is not above run
16's at either accounting. The worst IR drop sits at the lane band tap on
VDD (4.68 mV) and at a lane operand leaf on VSS (3.85 mV). ``--record``
wrote ``runs/signoff.csv``, which this record commits.

3. Release bars
===============

``signoff run signoff/camden.toml --release -j 12 --out
build/signoff_release`` ran on the same chip after ``runs/signoff.csv``
was written, 30 minutes with DRC at 1,776 s::

    PASS  electrical   37 of 37 items passed, 171 s
    PASS  slack        78 of 78 items passed, 184 s
    PASS  clocks       20 of 20 items passed, 257 s
    PASS  power        5 of 5 items passed, 441 s
    PASS  ir           2 of 2 items passed, 692 s
    FAIL  routing      5 of 6 items passed, 698 s
            fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at
            2050.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 1776 s
    PASS  lvs          24 of 24 items passed, 1787 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL camden (not signed off): 28 passed; failed: routing; not
    applicable: lock, frozen, rebuilt, levels, faults

The release bars allow nothing open, so the routing tool row fails them,
as it failed release 1.0's. Every other check passes, and the record check
finds all 31 main figures within 2% of ``runs/signoff.csv``. Release 1.1 is
made on that basis, as release 1.0 was, and the design is not signed off.

4. Own checks
=============

Every own check in ``make signoff`` passed on run 18: ``four-state``,
``check-floorplan`` (utilization 52.7%), ``check-floorplan-final`` (56.3%,
all 9,132 scan flops on the chains with 32 lockup latches, no TopMetal2
spacing fault in 149 lines), ``scan-shift-final`` (16 chains, 9,132 flops,
1,270 shift cycles), ``check-layers`` (1,783,535 routed signal segments
and vias, all on Metal1 to Metal5) and its fault target, ``mbist-final``
(all eight SRAMs through the TAP within 5,570 core cycles, status 001) and
its fault target, ``views`` (clock to output 6.522, 4.063 and 2.846 ns at
the slow, typical and fast corners, every view read back clean) and
``views-fault``, and ``ir-report`` and its fault target.

With the SRAMs counted, the IR report finds no hot spot. At 1.25 times the
virus load the worst 50 um tile is 5.85 mV on VDD and 4.82 mV on VSS, and
the worst clock cell is the lane band tap (``core_trunk_lane_tap``) at
10.61 mV on the two rails together, against the bar of 12 mV (run 16:
11.15 mV with the timer's SRAM figure, run 17: 10.60 mV). The drop maps
are ``18_ir_VDD.png`` and ``18_ir_VSS.png``, and the layout picture is
``18_layout.png``.

5. Power in real-time traffic
=============================

``make power-typical`` ran the workload case on run 18's final netlist as
on runs 16 and 17 (81,021 core cycles, 652 s of simulation, ``BENCH
PASS``, every one of the 263,546 pins annotated in both windows). The
power by group is below against run 16, the SRAM rows counted edge by edge
in both.

==================================  ==========  ==========  ==========  ==========
Group (mW)                          Training,   Training,   Combining,  Combining,
                                    run 16      run 18      run 16      run 18
==================================  ==========  ==========  ==========  ==========
Clock trees                         26.95       14.48       26.08       13.96
Registers                           23.43       23.24       19.45       19.23
Combinational logic                 12.68       12.62       1.35        1.33
SRAMs                               5.27        5.27        1.14        1.14
Pad cells                           1.16        1.16        0.29        0.29
Total                               69.50       56.78       48.30       35.95
==================================  ==========  ==========  ==========  ==========

The clock network by class, in the same windows, is below.

=================================  ======  ==========  ==========  ==========  ==========
Class (mW)                         Cells,  Training,   Training,   Combining,  Combining,
                                   run 18  run 16      run 18      run 16      run 18
=================================  ======  ==========  ==========  ==========  ==========
Clock muxes                        4       0.025       0.022       0.025       0.022
Trunk repeaters                    29      0.416       0.416       0.416       0.416
Band taps                          3       0.085       0.076       0.085       0.076
Balancing stages                   39      0.455       0.479       0.455       0.479
Tree buffers                       995     11.228      6.237       11.043      6.134
Leaf buffers                       1,877   14.290      6.811       13.627      6.408
Clock gates                        255     0.454       0.442       0.426       0.420
Clock network                      3,202   26.953      14.484      26.077      13.956
=================================  ======  ==========  ==========  ==========  ==========

The power targets are met on release 1.1's netlist. In the combining
window the clock network draws 13.96 mW, 53.5% of run 16's (target at most
15.6 mW, 60%), and the chip 35.95 mW against 48.30 mW (target at most 40
mW). The training window falls from 69.50 to 56.78 mW, and the virus
window at run 16's SRAM price from 79.47 to 66.73 mW. The figures equal run
17's to within 0.01 mW, since the five capacitance buffers are the only
cells that differ. The leaves and gates of ``u_lane_seq`` take 2.89 mW
while combining, most of it the 1,818 ungated registers of the idle lane
array.

6. Clock nets across an SRAM, third change
==========================================

The flow's report counts a clock net as crossing when the box spanned by
its driver and any one load overlaps an SRAM. On run 17's tree database
(``10_cts.odb``) it finds 50 such nets. In 28 of them a register lies across
the box, and in 4 more the far load is an SRAM clock pin, which the report
places at the macro's lower-left corner although the pin sits on the
macro's edge beside the driver. The routed wires of run 17's final chip
show no clock wire over an SRAM beyond the 0.4 um of Metal2 that enters
each of the eight SRAM clock pins, so every crossing net is routed round
the macro's corner.

Most of the 28 are leaves that the tree builder placed at a grid point of
their parent's tree rather than among their registers. The 16 leaves of
the detector's queue gates stand at about (955, 595) um, above the top-left
corner of ``u_hist0``, and their registers lie west of the macro between
(790, 490) and (880, 580) um. The two earlier changes (section 4 of the
run 17 record) re-hung registers and copied leaves, and left the leaves
where they were.

The third change (``18_trials/sram_corner_moves.patch``) moves each tree
buffer or clock gate whose net has a register across a box to the nearest
point, on a 10 um grid within 200 um and outside every macro's halo, at
which fewer of its loads and its own input wire cross a box. It was run
at 3 threads on run 17's ``9_repair_timing.odb`` with the tree stage of
commit 7020247 and the patch, and judged with ``make tree-estimate`` on
run 17's combining dump against run 17's own tree database, then through
the global route.

====================================  ==============  ====================
Figure                                Run 17          Trial
====================================  ==============  ====================
Elements moved                        none            37
Clock nets across an SRAM box         50              14
With a register across                28              0
With an SRAM clock pin only           4               4
``clk_core`` spread, slow             0.667 ns        0.667 ns
Setup, tree stage                     +0.030 ns       +0.132 ns
Hold, tree stage                      +0.052 ns       +0.052 ns
Clock pins over 150 ps, typical       11              15
Worst clock pin slew, typical         251.8 ps        212.5 ps
Clock network, combining              13.820 mW       13.820 mW
Setup, ``clk_core``, global route     +0.031 ns       +0.025 ns
Setup, ``clk_link``, global route     -0.085 ns       +0.065 ns
Hold, global route                    +0.050 ns       +0.052 ns
Global route overflow                 0               0
Global route wire length              6,139,490 um    6,137,388 um
====================================  ==============  ====================

The stage counted 7 of the 37 elements still crossing at the point it chose,
and after its repairs the report finds none of their nets with a register
across. The clock pins over 150 ps at the tree stage are link port registers
in both, which the later stages repair. The trial moved the south link port
leaf off the corner of ``u_hist0`` and added the five south receive
registers (156 to 189 ps). Besides the four SRAM clock nets, the trial
leaves the two clock pad nets, the link clock root, one ``tck`` tree net,
one net of a link FIFO word gate, two stages of the link port trunk and
three repair buffers, none of them with a register across a box.

The change meets the aim at the tree stage and the global route, but it
came after run 18 had started, so it is not in release 1.1 and was not
routed in detail. It is kept as a patch for the next rebuild, in which the
report should also take an SRAM clock pin at the macro's edge.

7. Not run or not checked
=========================

The routing tool row stays open, so the design is not signed off. The
``clk_core`` spread is 0.718 ns at the slow corner in the flow's report,
against the aim of 0.3 ns, after the three tree-stage changes of run 17's
record (section 4). The flow's report still counts 50 clock nets across an
SRAM box on run 18, 28 of them with a register across, since the third
change of section 6 was judged only at the tree stage and the global route
and is not in the flow of release 1.1. No clock gate was added to the
RTL, and the lane array's ungated registers still draw about 2.9 mW of
clock power while idle. The SRAM figures of the sign-off carry ``u_hist0``
0.38 mW short. ``make sram-power`` was not run again on run 18's netlist.
Real-time power covers instants 122 to 135 with one seed, and glitch power
is left out. No scan test patterns have been generated.
