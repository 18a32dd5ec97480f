..
   ===========================================================================
   16_release.rst    Release 1.0, one-pass rebuild and release bars
   ===========================================================================

################################################
Run 16: release 1.0
################################################

1. Setup
========

Run 16 rebuilt the chip from a fresh clone of commit bfc5e25 with an empty
build folder and an empty home folder, at 12 threads throughout, in one
pass. ``make gds THREADS=12`` ran every stage from synthesis to the GDS in
104 minutes. ``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` then
ran the whole sign-off command (75 minutes, DRC 4,452 s the longest part)
and the own checks (24 minutes). After it, ``signoff run signoff/camden.toml
--release -j 12 --out build/signoff_release`` applied the release bars in
the same clone (36 minutes). The RTL is that of the freeze (5154cd2),
and the flow, constraints and sign-off configuration are those of bfc5e25,
whose flow is that of run 15 (9bd4a1b).

``make power-typical`` of commit cfbd7bf, which adds the real-time pacing to
the bench and changes nothing that the chip is built from, then measured the
power in real-time traffic on run 16's views (36 minutes at 2 threads).

2. Flow results
===============

Every stage of run 16 printed the figures of run 15: the same slack,
overflow, delay-cell and antenna lines in the clock tree, test-mode hold,
global route and ECO logs, the antenna rounds of 39, 3 and 2 nets and one
net split in the detailed route, and 9, 2 and 0 nets in the functional ECO.
The flow's final timing is +0.337 ns setup and +0.053 ns hold, and its clock
report gives the ``clk_core`` registers 2.740 to 3.274 ns at the slow
corner (spread 0.534 ns) and 1.043 to 1.267 ns at the fast corner. The
final DEF places the same 233,930 components at the same places as run
15's. It differs only in the names of 71 diodes, because run 16 renamed
free diode numbers once before the first detailed route, where run 15 had
renamed them between two routing calls of its first pass.

3. Sign-off
===========

``make signoff`` ended in SIGNOFF OPEN, with the routing tool row as the
only open item. Version 1.6d of the command counts the 48 bond-pad ports on
TopMetal2 as wiring above Metal5, as it did on runs 14 and 15::

    PASS  antenna      1 of 1 items passed, 71 s
    PASS  electrical   37 of 37 items passed, 171 s
    PASS  slack        78 of 78 items passed, 177 s
    PASS  clocks       20 of 20 items passed, 279 s
    PASS  ir           2 of 2 items passed, 635 s
    OPEN  routing      5 of 6 items passed, 648 s
          fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at 2050.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1865 s
    PASS  drc          3 of 3 items passed, 4452 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN camden (not signed off): 27 passed; open: routing; not applicable:
    lock, frozen, rebuilt, levels, faults, record

Every item text and figure of the report equals run 15's, but for the
folder names and the RTL simulation time, and ``--record`` wrote a
``runs/signoff.csv`` equal to the committed one. The main figures are
below.

===========================================  ======================  ======================
Item                                         Run 15                  Run 16
===========================================  ======================  ======================
Setup, func and mbist, slow                  +0.330 ns               +0.330 ns
Hold, worst over every mode, fast            +0.052 ns (shift)       +0.052 ns (shift)
Port skew, clk_link, slow (bar 0.744)        0.241 ns                0.241 ns
Port skew, tck in shift, slow (bar 1.5)      0.526 ns                0.526 ns
Clock-pin slew, typical (bar 150 ps)         121.78 ps               121.78 ps
Capacitance and slew, every corner           met                     met
Antenna, DRC, LVS                            met, clean, pass        met, clean, pass
IR drop, VDD and VSS                         0.41% and 0.34%         0.41% and 0.34%
Power over the virus window                  79.47 mW                79.47 mW
Cells placed, utilization                    84,925, 58.0%           84,925, 58.0%
===========================================  ======================  ======================

4. Own checks
=============

Every own check in ``make signoff`` passed on run 16: ``four-state``,
``check-floorplan`` (utilization 52.7%), ``check-floorplan-final`` (58.0%,
16 chains of 570 to 571 flops, 32 lockup latches, no TopMetal2 spacing
fault), ``scan-shift-final`` (16 chains, 9,132 flops, 1,270 shift cycles),
``check-layers`` (1,792,368 routed signal segments, all on Metal1 to
Metal5) and its fault target, ``mbist-final`` (all eight SRAMs pass through
the TAP, done within 5,570 core cycles, status 001) and its fault target,
which fails on ``u_dly1``, ``views`` (clock to output 6.506, 4.049 and
2.834 ns at the slow, typical and fast corners) and ``views-fault``, and
``ir-report`` and ``ir-report-fault``. The IR report finds no hot spot: at
1.25 times the virus load the worst 50 um tile is 6.16 mV on VDD and the
worst clock cell, ``clkbuf_6_15__f_core_trunk_lane_tap_clock_regs``, is at
11.15 mV on the two rails together, against 12 mV. The drop maps are
``16_ir_VDD.png`` and ``16_ir_VSS.png``, and the layout picture is
``16_layout.png``.

5. Release bars
===============

``signoff run signoff/camden.toml --release -j 12 --out
build/signoff_release`` ran after ``make signoff`` in the same clone (36
minutes, DRC 2,084 s). A release allows nothing open, so the routing tool
row fails it. Every other check passes, DRC and LVS included, and the
record check finds all 31 main figures within 2% of ``runs/signoff.csv``::

    FAIL  routing      5 of 6 items passed, 775 s
          fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at 2050.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 2084 s
    PASS  lvs          24 of 24 items passed, 2164 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL camden (not signed off): 28 passed; failed: routing; not applicable:
    lock, frozen, rebuilt, levels, faults

Release 1.0 is this run, with the routing tool row open: the figures in
the README are those of ``make signoff`` above, which the release run
repeated.

6. Power in real-time traffic
=============================

``make power-typical`` ran the bench's ``workload`` case on run 16's final
netlist (``build/views/camden.v``) in Verilator, with instants 122 to 135 at
the real-time rate of one instant every 2,880 core cycles and the others at
the link rate: 81,021 core cycles, 1,001 s of simulation, ``BENCH PASS``.
It read the training window (instants 123 to 131, 231,597 to 445,878 ns,
all 16 bursts taken up and frozen) and one symbol of combining after it
(instants 132 to 135) at the typical corner with the typical SPEF, every
one of the 263,600 pins annotated from the dump::

    FIGURE training_total_mw 69.503
    FIGURE training_total_timer_mw 64.909
    FIGURE training_macro_timer_mw 0.680
    FIGURE combining_total_mw 48.301
    FIGURE combining_total_timer_mw 47.304
    power_typical: PASS, training combining windows on .../views/camden.v

The power by group is below, beside the sign-off's virus window.

==================================  ==========  ==========  ==========
Group (mW)                          Virus       Training    Combining
==================================  ==========  ==========  ==========
Clock trees                         26.89       26.95       26.08
Registers                           25.85       23.43       19.45
Combinational logic                 15.84       12.68       1.35
SRAMs                               8.33        5.27        1.14
Pad cells                           2.56        1.16        0.29
Total                               79.47       69.50       48.30
Total with the timer's SRAM figure  79.47       64.91       47.30
==================================  ==========  ==========  ==========

The timer prices each SRAM clock edge from the probabilities of its
enables taken one at a time, which gave 0.68 mW for the eight SRAMs in the
training window. Counted edge by edge from the enables' state in the dump,
their clock pins draw 5.16 mW, and the target reports that figure in its
SRAM row. The clock trees draw nearly the same in every window (26.1 to
27.0 mW), and what they take at low load was not broken down further. ``make power-typical-fault`` saw the
target fail on a cut dump and on a dump with the chip's scope renamed (54
s).

7. Clock tree figures
=====================

The spread of 0.534 ns over the ``clk_core`` registers at the slow corner
is set by few registers. On run 15's final chip, which run 16 repeats, the
flow's timing puts 92.7% of the 8,539 registers within one window of 0.3 ns
(2.882 to 3.182 ns). Of the 245 registers ahead of that window, most
hang on leaves of the north and lane taps' free trees (137) and on the
combiner's gated ``j_clock`` branches (56). Of the 378 behind it, most are
on the lane copies of the weight bank gates (``bank_clk_lane``, 188) and on
the gated lane slot branches (``slot0_clk`` and ``slot1_clk``, 152).
Bringing those branches to the middle of the window would meet the aim of
0.3 ns; it was not tried.

The flow's report counts 52 clock nets whose driver and some load lie on
opposite sides of an SRAM box. Of these, 35 drive registers, mostly leaves
of four to seven registers beside a macro edge, whose bounding box reaches
over the macro corner. The longest are ``clknet_1_0_1_tck_in`` (1,025 by
829 um, three registers), ``net24724`` (945 by 385 um) and the north link
port leaf (826 by 215 um). The sign-off's clock-pin slew check passes on
all of them.

8. Not run or not checked
=========================

The release bars fail on the routing tool row, so release 1.0 carries that
item open. The routing of run 16 was not compared with run 15's beyond the
component placement and the sign-off figures. The real-time power runs only
instants 122 to 135 of the workload case at the real-time rate, with one
seed, and glitch power is left out. The SRAM power that the sign-off's
power check gives for the virus window was not recomputed by enable state;
an estimate from the kit's energy per access and the bench's access rates
puts it near 17 mW against the check's 8.33 mW. The flow's own timing still
reads its extraction without the tree builder's copy of the link clock mux
(STA-1648 and STA-1650 on ``clone_1_u_link_clock_mux/u_mux``); sign-off
extracts on its own. No scan test patterns have been generated.
