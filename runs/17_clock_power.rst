..
   ===========================================================================
   17_clock_power.rst    Clock power recovery and release 1.1
   ===========================================================================

###############################################
Run 17: clock power recovery, release 1.1
###############################################

1. Clock power of release 1.0
=============================

``make power-typical`` of commit 975d703 breaks the clock network down by
class in each window. Its breakdown was read on run 16's final views and
the dumps of run 16's ``make power-typical`` (the netlist, SPEF and dumps
of release 1.0, so the group figures equal those of ``runs/16_release.rst``
section 6). The classes add up to the timer's clock group in both windows
(26.953 and 26.077 mW), and the pad cells on the clock inputs are counted in
the pad group, not here.

The power of each class in the two real-time windows of run 16 is below.

=================================  =====  ===============  ================
Class                              Cells  Training (mW)    Combining (mW)
=================================  =====  ===============  ================
Clock muxes                        4      0.025            0.025
Trunk repeaters                    29     0.416            0.416
Band taps                          3      0.085            0.085
Balancing stages                   38     0.455            0.455
Tree buffers (drive buffers)       982    11.228           11.043
Leaf buffers (drive registers)     1,891  14.290           13.627
Clock gates                        255    0.454            0.426
Clock network                      3,202  26.953           26.077
=================================  =====  ===============  ================

Behind the 255 clock gates lie 5,285 of the chip's 9,287 register clock
pins, and 4,002 are ungated. In the training window 18 gates have their
enable high in more than 1% of the cycles: the four lane operand gates
(66.9%), the four lane weight gates (3.0%) and the ten lane slot gates
(5.5 to 6.3%), 769 registers in all. Every other gate is enabled in at most
0.6% of the cycles in either window, and all gated subtrees together draw
1.31 mW while training and 0.44 mW while combining. The clock network is
therefore almost all the free tree that clocks the 4,002 ungated registers
and the 255 gate clock inputs, and it draws the same whatever the chip does.
By unit, the leaves and gates of ``u_lane_seq`` (1,818 ungated registers)
take 6.99 mW while training and 6.33 mW while combining, and no other unit
takes more than 0.96 mW.

2. Cause and change
===================

The tree builder was given buf_8 and buf_16 and used buf_16 for every
tree and leaf buffer: the clock tree database of run 16 holds 1,050 tree
buffers and 1,886 leaf buffers of buf_16 and six leaves of buf_8. A leaf of
buf_16 drives on average 4.9 register clock pins (about 15 fF and its
wire), and its own input is 17 fF against 3.7 fF for buf_4, so most of the
tree's switching power charges the inputs of oversized buffers, and the
leaves' internal power is four times that of a buf_4.

Commit 975d703 gives each level its own size: the root of each tree and
its inner levels buf_8, the leaf clusters buf_4, and buf_4 and buf_8 as
the builder's list. The trunk, band taps and balancing stages keep buf_16.
No clock gate was added to the RTL, since the breakdown shows the free tree
rather than the gated subtrees drawing the power. The same commit renames
the builder's copy of the link clock mux (``clone_1_u_link_clock_mux/u_mux``
becomes ``clone_1_u_link_clock_mux_u_mux``, with its net), whose '/' the
flow's SPEF reader could not match.

3. Trials at the tree stage
===========================

Each size was tried on run 16's repaired placement
(``9_repair_timing.odb``) with the clock tree stage of commit 975d703 at
other settings, and judged by ``scripts/tree_estimate.tcl`` with placement
parasitics and run 16's combining dump. Trial D is the committed setting.
The clock power below is the combining window's, the slew is the worst
register clock pin at the typical corner before routing, and the spread is
that of the 8,539 ``clk_core`` registers at the slow corner.

=====  ======  ======  ======  ======  ==========  ===========  ========  =======  =========
Trial  Root    Tree    Leaf    List    Clock (mW)  Pins >150ps  Spread    P1-P99   In window
=====  ======  ======  ======  ======  ==========  ===========  ========  =======  =========
16     buf_16  list    list    8, 16   25.95       11           0.524 ns  0.378    94.4%
A      buf_16  buf_16  buf_4   8, 16   16.58       11           0.733 ns  0.522    89.1%
B      buf_16  buf_8   buf_4   8, 16   15.31       12           0.776 ns  0.504    89.5%
C      buf_16  buf_8   buf_2   8, 16   13.88       160          0.810 ns  0.491    88.8%
D      buf_8   buf_8   buf_4   4, 8    13.82       11           0.667 ns  0.441    88.6%
E      buf_8   buf_8   buf_2   4, 8    12.48       163          0.710 ns  0.482    87.4%
F      buf_4   buf_4   buf_2   2, 4    10.78       169          0.930 ns  0.746    71.3%
=====  ======  ======  ======  ======  ==========  ===========  ========  =======  =========

"In window" counts the registers within 0.15 ns of the median. Leaves of
buf_2 put 150 to 170 clock pins over the slew bar before routing, against
11 on run 16's tree (the link port registers, which the later stages
repair), so trial D was taken. Its setup slack after the stage's repair is
+0.030 ns and its hold slack +0.052 ns, as on run 16's tree (+0.031 and
+0.050). Trial D's global route, run on the same database, ended at +0.031
ns setup for ``clk_core`` and -0.085 ns for ``clk_link`` before the routed
repair, against +0.006 and -0.140 ns on run 16.

4. Clock spread and SRAM crossings
==================================

The smaller leaves widen the spread of the ``clk_core`` registers at the
tree stage from 0.524 to 0.667 ns (trial D). The early registers hang on
ungated leaves near the north and lane band taps (307 more than 0.15 ns
before the median), and the late ones on the deeper gated trees: the lane
copies of the weight bank gates (276), the lane slot gates (128) and the
lane weight and operand gates (78). The leaf balancing step moves a leaf or
gate input to a nearby tree net of a fitting arrival, within 200 um, and
stalls after its second round with both tails left.

Three changes to the tree stage were tried on trial D's setting, each kept
as a patch against commit 975d703 in ``runs/17_trials/`` and judged as in
section 3. None was taken.

==========================  ===========  ========  =======  =========  ==========  ===========  ==============
Trial                       Clock (mW)   Spread    P1-P99   In window  Setup (ns)  Pins >150ps  SRAM crossings
==========================  ===========  ========  =======  =========  ==========  ===========  ==============
D, committed                13.82        0.667 ns  0.441    88.6%      +0.030      11           50
Balancing reach 400 um      13.94        0.712 ns  0.469    83.1%      +0.030      13           50
Early leaf stages           15.44        0.649 ns  0.319    96.2%      -0.368      11           51
SRAM-side copies of leaves  13.83        0.667 ns  0.441    88.6%      +0.138      7            46
==========================  ===========  ========  =======  =========  ==========  ===========  ==============

Doubling the balancing reach and running six rounds (``reach_400_six_rounds``)
moved more inputs over longer wires, whose delay the step's estimate
underrates, and widened the spread. Putting buf_4 stages in front of every
leaf whose registers lie more than 0.26 ns before the 99th percentile
(``early_leaf_stages``, four rounds) brought 96.2% of the registers within
0.3 ns and the middle 98% within 0.319 ns, but a register clocked by a
padded leaf launches late into unpadded ones, and the stage's repair left
-0.368 ns of setup slack; the outliers that set the spread (3.304 ns) are
not on free-tree leaves, and the stages cost 1.6 mW. The aim of 0.3 ns
over all registers needs the gated trees built first and the free tree
balanced against their insertion delay, which the tree stage does not do
today, since it builds each gated net as a tree of its own.

Of the 50 clock nets of trial D with a load across an SRAM box from their
driver, 30 drive registers. Re-hanging each far register on a tree net of
the same root on its own side, with room under the fanout limit and an
arrival within 0.06 ns (``sram_side_rehang``), found a place for 2 of 68
such registers. Giving the far registers a copy of their leaf among them,
fed from the leaf's own input (``sram_side_copies``), took four leaves
(50 to 46 nets) and left 42, because the far registers of most of those
leaves lie on both sides of a macro corner or their leaf's input net is
full. Most of them are the 16 leaves of the burst detector's queue gates,
placed together at about (955, 600) um beside the top corners of the
histogram SRAMs, whose registers lie on both sides of them.

5. Run 17
=========

Run 17 built the chip from a fresh clone of commit 975d703 with an empty
build folder and an empty home folder. ``make gds THREADS=12`` ran every
stage from synthesis to the GDS in 155 minutes, beside the tree trials, the
SRAM power runs and a CI run. The clone was then brought to commit 2d1e5c9,
which adds the SRAM setting of ``[power]`` in ``signoff/camden.toml``, the
``sram-power`` and ``tree-estimate`` targets and the shared power scripts,
and changes no file that ``make gds`` reads. ``make signoff THREADS=12
SIGNOFF_ARGS="-j 12 --record"`` followed on the built chip, and ``make
power-typical`` ran on views written from the same final database in a
second clone of 2d1e5c9. The RTL is that of the freeze.

The tree stage of run 17 printed trial D's lines, and the later stages ran
as on run 16: the test-mode hold repair inserted 2,676 hold buffers (run
16: 2,682), the detailed route left no marker after antenna rounds of 30, 5
and 1 nets and one net split, and the functional and test-mode ECOs left no
antenna net and no marker. The flow's own SPEF reads no longer warn about
the link mux copy (STA-1648 and STA-1650: 24 in each ECO log of run 16,
none in run 17). The flow's final figures are below.

========================================  ================  ================
Flow figure (final chip)                  Run 16            Run 17
========================================  ================  ================
Setup, ``clk_core``, slow                 +0.337 ns         +0.348 ns
Setup, ``clk_link``, slow                 +0.330 ns         +0.212 ns
Hold, worst, fast                         +0.053 ns         +0.047 ns
``clk_core`` registers, slow              2.740 to 3.274    2.789 to 3.508
``clk_core`` spread, slow and fast        0.534, 0.223 ns   0.719, 0.243 ns
Registers in the best 0.3 ns window       92.6%             80.5%
Delay-line SRAM clocks ahead of mean      0.31 ns           0.41 to 0.44 ns
Clock nets across an SRAM box             52                50
========================================  ================  ================

The spread is the flow's timing of the final chip on its own extraction;
the window counts the registers inside the 0.3 ns span that holds the most
of them (run 17: from 3.080 ns, 947 registers before it and 714 after).

6. Power in real-time traffic
=============================

``make power-typical`` ran the workload case on run 17's final netlist as
on run 16's (81,021 core cycles, 986 s of simulation, ``BENCH PASS``, every
one of the 263,535 pins annotated in both windows). The power by group is
below against run 16, the SRAM rows counted edge by edge in both.

==================================  ==========  ==========  ==========  ==========
Group (mW)                          Training,   Training,   Combining,  Combining,
                                    run 16      run 17      run 16      run 17
==================================  ==========  ==========  ==========  ==========
Clock trees                         26.95       14.49       26.08       13.96
Registers                           23.43       23.25       19.45       19.23
Combinational logic                 12.68       12.61       1.35        1.33
SRAMs                               5.27        5.27        1.14        1.14
Pad cells                           1.16        1.16        0.29        0.29
Total                               69.50       56.78       48.30       35.95
==================================  ==========  ==========  ==========  ==========

The clock network by class, in the same windows, is below.

=================================  ======  ==========  ==========  ==========  ==========
Class (mW)                         Cells,  Training,   Training,   Combining,  Combining,
                                   run 17  run 16      run 17      run 16      run 17
=================================  ======  ==========  ==========  ==========  ==========
Clock muxes                        4       0.025       0.022       0.025       0.022
Trunk repeaters                    29      0.416       0.416       0.416       0.416
Band taps                          3       0.085       0.076       0.085       0.076
Balancing stages                   39      0.455       0.479       0.455       0.479
Tree buffers                       995     11.228      6.236       11.043      6.133
Leaf buffers                       1,877   14.290      6.812       13.627      6.409
Clock gates                        255     0.454       0.442       0.426       0.420
Clock network                      3,202   26.953      14.485      26.077      13.956
=================================  ======  ==========  ==========  ==========  ==========

The targets are met. In the combining window the clock network draws
13.96 mW, 53.5% of run 16's (target at most 15.6 mW, 60%), and the chip
35.95 mW against 48.30 mW (target at most 40 mW). The training window falls
from 69.50 to 56.78 mW. The leaves and gates of ``u_lane_seq`` now
take 3.29 mW while training and 2.89 mW while combining (run 16: 6.99 and
6.33). What is left of the clock power is mostly the charge of the 4,002
ungated register clock pins and their wires (leaf switching, 3.9 mW) and
the tree's wires; a clock gate at the root of the idle lane array would be
the next step, and it is an RTL change.

7. SRAM power over the virus window
===================================

``make sram-power`` runs the sign-off's workload (``+test=workload``, the
sign-off's seed) on a final netlist twice in Verilator, once to find the
power-virus window that the bench prints (209,772.229 to 312,200.359 ns,
12,390 cycles, 9 trainings) and once to dump exactly that window. It counts
each SRAM clock edge by the state of its enables at the edge, and runs the
timer on the same dump once as it is and once with the SRAM clock pins
silent, which gives the timer's own price of those edges. The result on
run 16's and on run 17's final netlist is the same, per instance in mW.

=======================  ========  ========  ===========  ==========  ==========
Instance                 Macro     Counted   Timer total  Timer edge  Difference
=======================  ========  ========  ===========  ==========  ==========
``u_dly0``               512x64    1.9459    0.6235       0.4044      1.5415
``u_dly1``               512x64    1.9422    0.6221       0.4030      1.5392
``u_snap0``              512x64    1.3662    0.4385       0.2183      1.1479
``u_snap1``              512x64    1.7208    0.5664       0.3452      1.3756
``u_snap2``              512x64    1.3874    0.4451       0.2249      1.1625
``u_snap3``              512x64    1.4556    0.4679       0.2475      1.2081
``u_hist0``              512x32    2.9724    1.7112       1.6493      1.3231
``u_hist1``              512x32    4.3389    3.4338       3.3984      0.9405
=======================  ========  ========  ===========  ==========  ==========

The eight SRAMs draw 17.13 mW by count against the timer's 8.33 mW. The
sign-off adds one figure per macro type to every instance of it, so
``signoff/camden.toml`` takes the difference at the busiest instance of
each type: 1.542 mW for the 512x64 macro (``u_dly0``) and 0.940 mW for the
512x32 (``u_hist1``). The sign-off then carries 8.33 + 11.13 = 19.47 mW of
SRAM power, 0.92 mW more than the count. ``u_hist0`` is the one instance
carried short, by 0.38 mW, since ``u_hist1`` is enabled at almost every
edge and the timer already prices most of its edges. ``make
sram-power-fault`` sees the target fail on a cut dump and on a renamed
scope.

On release 1.0's layout the setting raises the sign-off's power over the
window from 79.47 to 90.60 mW and its IR drop from 0.41% to 0.46% on VDD
and 0.34% to 0.38% on VSS, and ``make ir-report`` then finds 104 clock
cells over the 12 mV hot-spot bar, the worst 12.48 mV, almost all in the
lane channel.

8. Sign-off
===========

``make signoff`` ran the whole sign-off command on run 17 (95 minutes, DRC
5,610 s the longest part), which ended in SIGNOFF FAIL on the capacitance
items of the electrical check, with the routing tool row open::

    PASS  antenna      1 of 1 items passed, 115 s
    FAIL  electrical   33 of 37 items passed, 208 s
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
          u_core/u_snap1/dout[20]$_DFF_P_/Q 312.6 fF (at most 300),
          u_scan_lockup_5/Q 302.3 fF (at most 300)
    PASS  slack        78 of 78 items passed, 216 s
    PASS  clocks       20 of 20 items passed, 321 s
    PASS  power        5 of 5 items passed, 514 s
    PASS  ir           2 of 2 items passed, 788 s
    OPEN  routing      5 of 6 items passed, 800 s
    PASS  lvs          24 of 24 items passed, 2204 s
    PASS  drc          3 of 3 items passed, 5610 s
    SIGNOFF FAIL camden (not signed off): 26 passed; failed: electrical;
    open: routing; not applicable: lock, frozen, rebuilt, levels, faults,
    record

The same two pins fail in every mode at the slow corner. Both drive a long
wire of about 290 fF, and the functional and test-mode ECOs found them
among their 17 and 16 capacitance violations with a 20% margin but did not
mend them; the flow's own final extraction reads them at 310 and 300 fF. The
main figures are below against run 16. The power and IR figures of run 17
carry the SRAMs counted by enable state, and run 16's do not.

===========================================  ======================  ======================
Item                                         Run 16                  Run 17
===========================================  ======================  ======================
Setup, func and mbist, slow                  +0.330 ns               +0.212 ns
Hold, worst over every mode, fast            +0.052 ns (shift)       +0.042 ns (shift)
Port skew, clk_link, slow (bar 0.744)        0.241 ns                0.260 ns
Port skew, tck in shift, slow (bar 1.5)      0.526 ns                0.692 ns
Clock-pin slew, typical (bar 150 ps)         121.78 ps               138.40 ps
Capacitance, slow                            met                     2 pins over (312.6 fF)
Slew, every corner                           met                     met
Antenna, DRC, LVS                            met, clean, pass        met, clean, pass
IR drop, VDD and VSS                         0.41% and 0.34%         0.39% and 0.32%
Power over the virus window                  79.47 mW                77.86 mW
Clock trees over the virus window            26.89 mW                14.44 mW
SRAMs over the virus window                  8.33 mW                 19.47 mW
Cells placed, utilization                    84,925, 58.0%           84,911, 56.3%
===========================================  ======================  ======================

At run 16's SRAM accounting (8.33 mW) run 17 would draw 66.73 mW over the
virus window, 12.74 mW under run 16, so the virus window is not above run
16's at either accounting. The worst IR drop sits at the lane band tap on
VDD (4.68 mV) and at a lane operand leaf on VSS (3.85 mV).

9. Own checks
=============

Every own check in ``make signoff`` passed on run 17 (125 minutes for the
whole target, the only failed goal being the sign-off command itself):
``four-state``, ``check-floorplan`` (utilization 52.7%),
``check-floorplan-final`` (56.3%, every flop on the 16 chains, lockup
latches open on the clock before them, no TopMetal2 spacing fault in 149
lines), ``scan-shift-final`` (16 chains, 9,132 flops, 1,270 shift cycles),
``check-layers`` (1,783,701 routed signal segments, all on Metal1 to
Metal5) and its fault target, ``mbist-final`` (all eight SRAMs through the
TAP within 5,570 core cycles, status 001) and its fault target, ``views``
(clock to output 6.524, 4.065 and 2.846 ns at the slow, typical and fast
corners) and ``views-fault``, and ``ir-report`` and its fault target. The
views that ``make power-typical`` and ``make sram-power`` read were written
from the same final database in a second clone of 2d1e5c9.

With the SRAMs counted, the IR report finds no hot spot on run 17. At 1.25
times the virus load the worst 50 um tile is 5.85 mV on VDD, and the worst
clock cell is the lane band tap (``core_trunk_lane_tap``) at 10.60 mV on
the two rails together, against the bar of 12 mV (run 16: 11.15 mV with
the timer's SRAM figure, 12.48 mV with the SRAMs counted). The clock power
that the smaller buffers save in the lane channel outweighs the SRAM power
that the count adds beside the SRAM rows. The drop maps are
``17_ir_VDD.png`` and ``17_ir_VSS.png``, and the layout picture is
``17_layout.png``.

10. The capacitance fix on run 17's database
============================================

Commit 58d5a54 makes the test-mode ECO put a buf_4 beside every driver
whose load on the flow's extraction is within 90% of its Liberty limit,
after its slew buffers. Its ECO and the finish stage were run again on run
17's ``12_eco.odb`` in a scratch folder. The stage took five drivers::

    capacitance buffer beside u_core/u_snap1/dout[20]$_DFF_P_/Q
    capacitance buffer beside u_scan_lockup_5/Q
    capacitance buffer beside u_core/u_snap1/dout[22]$_DFF_P_/Q
    capacitance buffer beside u_core/u_lane_seq/read_lane[2]$_DFFE_PN0P_/Q
    capacitance buffer beside u_core/u_snap1/dout[17]$_DFF_P_/Q

Its antenna rounds ended at 4, 1 and 0 nets with no marker, and the flow's
final timing is +0.348 ns setup and +0.050 ns hold (run 17: +0.348 and
+0.047). The sign-off's electrical check on that database, run alone,
passes all 37 items, and its slack, clocks and antenna checks pass as well
(setup +0.215 ns, hold +0.041 ns). A clean rebuild with the fix and the
full sign-off have not been run.

11. Not run or not checked
==========================

Release 1.1 is not made: run 17 fails the capacitance check, and the
release bars were not run on it. The fix was checked only by the flow and
the sign-off checks named in section 10 on run 17's database, not by a
clean rebuild. The ``clk_core`` spread (0.719 ns) misses the aim of 0.3 ns
and is wider than run 16's; three tree-stage changes missed it (section 4).
Of the 50 clock nets across an SRAM box, 30 drive registers; two changes
took at most four of them. The tree trials of sections 3 and 4 were judged
at the tree stage only, with placement parasitics. No clock gate was added
to the RTL, and the lane array's ungated registers (1,818) still draw 2.9
mW of clock power while idle. The SRAM figures of the sign-off carry
``u_hist0`` 0.38 mW short. Real-time power covers instants 122 to 135 with
one seed, and glitch power is left out.
