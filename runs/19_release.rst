..
   ===========================================================================
   19_release.rst    Lane array gate, balanced clock tree, release 1.2
   ===========================================================================

###############################################
Run 19: lane array gate and balanced tree
###############################################

1. Lane array clock gate
========================

Run 17's clock breakdown put 1,818 of the chip's 4,002 ungated registers in
``u_lane_seq``, whose leaves drew about 2.9 mW of clock power at release
1.1's sizes while the lanes were idle in the combining window. Commit
89d3734 puts one clock gate, ``u_array_gate``, at the root of the lane
array and of the sequencer's unreset data registers. Its enable is::

    array_enable = job_take | (state != S_IDLE) | (array_drain != 0)

with a count that reset and every busy cycle load with 4, so the gate is
open from the take-up to four cycles after the last freeze and through
every core reset. The specification (section 6) gives the enable with its
cycle table and the reason why the array state at the next take-up is that
of a free clock.

The specification change was read once from the requirements and the
specification alone, working the cases of the job: a take-up in the first
cycle after the gate closed and in each drain cycle, each reset alone in
mid-job, scan shift and MBIST in mid-job, the virus run's back-to-back
jobs, and the weight loop. It found five faults, which are rows 16 to 20 of
the review table with their fixes and covering tests. The one of high
severity was in the tree stage's text, which let a leaf move or an SRAM
clock pin land on a net below a gate. The flow's searches already start at
the clock mux and pass buffers alone, and the text now says so.

The RTL change was checked as follows.

=========================================  ===================================================
Check                                      Result
=========================================  ===================================================
Locked bench on the RTL                    15 of 15 runs pass
``make bench-compare``, release 1.1        All 10 cases the same, output ports at every time
against this RTL                           step and every printed line
``make lane-gate``, seeds 1 to 3           No output or array register differs from a copy
                                           with the enable held high, over 436,432 cycles and
                                           300 take-ups; gated clock and drain count follow
                                           the table in every cycle
``make lane-gate-fault``                   No drain, no take-up term, a longer drain and the
                                           sign-off's surviving mutant all fail
Coverage and mutants (sign-off)            Pass; one new survivor in the drain count
=========================================  ===================================================

The new survivor inverts bit 2 of the drain count's decrement, so the count
runs 4, 7, 2, 5, 0 and closes the gate on time. It changes no port and no
clock edge, so no bench of the top can see it, and the release bars still
carry it as a survivor. The lane gate test answers it with a check of the
count against the specification's table. The ``job_take`` term of the
enable changes nothing at the ports or in the array either, because the
take-up cycle's array inputs equal the idle ones, and only the clock check
catches its loss.

2. Clock tree stage
===================

With the gate in place, release 1.1's tree stage hung the lane array's gate
on the lane tap's register tree, and the gate's own tree took 1.9 ns from
its clock pin to its 1,771 registers. The stage's spread of the
``clk_core`` registers at the slow corner rose to 1.238 ns, and the band
balancing added 22 buf_16 stages at the trunks.
Run 17's record had found the remaining cause in release 1.1 itself: gated
trees built as trees of their own arrive after the free leaves, and
moving free leaves after the fact stalls.

Commit 272a260 changes the stage in four ways. The root gate hangs on its
band tap. The clock nets get their electrical repair before any balancing,
since that repair had buffered long gate nets (up to 0.9 ns of wire on one
leaf of gates) after the balance was struck. Every band is then balanced
from the leaves up, each early child of a net getting buf_2 stages of 0.11
ns, and the direct registers of an inner net counting as one child. The
bands are levelled at their trunks, and the levels and bands are balanced
a second time after the SRAM clock pins are hung. The corner moves of
release 1.1's third crossing change run after the fanout split. A second
call of the tree builder, to build the gated trees in a call of their own,
stopped on characterization (CTS-0065) and, given the wire unit, crashed
(signal 11), so the builder still builds all trees in one call and the
balancing works on its result.

Each step was tried on the placement of the gated netlist
(``9_repair_timing.odb`` of the RTL of 89d3734 with the flow of 6cfb5ed,
built at 6 threads), at 4 threads. The spread is that of the flow's report
before the stage's timing repair, with placement parasitics. The clock
power is ``make tree-estimate``'s on a combining dump of that netlist.

==================================  ========  ========  ==========  ===========  ==========
Tree stage                          Spread,   Spread,   Setup       Nets across  Clock,
                                    slow      fast      (clk_core)  an SRAM      combining
==================================  ========  ========  ==========  ===========  ==========
Release 1.1 stage                   1.238 ns  0.507 ns  +0.156 ns   55 (old)     10.16 mW
A: root gate, subtree balancing     0.619     0.247     +0.157      22           not run
B: A without the leaf moves         0.794     0.306     +0.157      24           not run
C: B, second pass after SRAMs       0.577     0.311     +0.177      24           not run
D: C, clock nets repaired first     0.514     0.272     +0.171      24           not run
E: D with the leaf moves            0.490     0.282     +0.171      24           11.00 mW
F: E, direct registers padded,      0.276     0.167     +0.163      21           11.13 mW
bands levelled twice (committed)
==================================  ========  ========  ==========  ===========  ==========

The 55 nets of the first row are counted the old way, with an SRAM clock
pin at the macro's corner. Trial E's leaves showed the rest of the spread:
inner tree buffers that drive one or two registers besides their child
buffers, up to 0.49 ns before the latest leaves, which the children-only
balance could not pad. Trial F pads them as a group. Its global route,
with the stage's test-mode hold repair before it, ended with no overflow
(17.13% of the routing resource used against 17.01% in run 18) and the
following slack.

==================  =================  =================
Global route        Run 18             Trial F
==================  =================  =================
``clk_core`` setup  +0.031 ns          -0.091 ns, 5 ends
``clk_link`` setup  -0.085 ns, 2 ends  +0.028 ns
Hold, fast          +0.050 ns          +0.047 ns
``tck`` setup       +0.593 ns          +0.403 ns
==================  =================  =================

The five ``clk_core`` ends are stages of the burst detector's CORDIC
(``g_step[3]`` to ``g_step[7]``), a data path of the detector, which the
routed ECO repairs as it repaired run 18's link paths. Of the 21 clock nets
across an SRAM at trial F's tree stage, 9 drive a register across the box:
six leaves of the link tree's register tree, one detector queue leaf, one
soft-bit entry leaf and one weight bank leaf, whose registers lie on both
sides of a macro corner so that no move of the driver clears them.

A further change (``19_trials/far_side_copies.patch``) gives each tree
buffer whose registers still lie across an SRAM after the corner moves a
copy of itself among those registers, fed from its own input net where that
net has room under the fanout limit. On the same placement it made 9 copies
and left one net with a register across (a copy whose two registers lie on
both sides of a corner), with the spread at 0.305 ns and the same setup
and hold at the tree stage. Its global route ended with no overflow,
``clk_core`` at -0.091 ns on the same five CORDIC ends, ``clk_link`` at
-0.018 ns on one end and hold at +0.053 ns. It came after run 19 had
started, so it is not in release 1.2.

3. Run 19
=========

Run 19 built the chip from a fresh clone of commit 272a260 with an empty
build folder and an empty home folder, at 12 threads. ``make gds
THREADS=12`` took 94 minutes, 35 of them in the detailed route. The tree
stage printed trial F's lines to the digit, and the global route's timing
equalled trial F's. The test-mode hold repair before the global route
inserted 3,519 hold buffers (run 18: 2,676), since the tree's insertion
grew by 0.9 ns. The detailed route left no marker after antenna rounds of
35, 5 and 1 nets. The functional ECO added 58 buffers and 5 hold buffers,
and the test-mode ECO 12 hold buffers and four capacitance buffers. The
flow's final figures are below.

========================================  ================  ================
Flow figure (final chip)                  Run 18            Run 19
========================================  ================  ================
Setup, ``clk_core``, slow                 +0.348 ns         +0.160 ns
Setup, ``clk_link``, slow                 +0.215 ns         +0.327 ns
Hold, worst, fast                         +0.050 ns         +0.037 ns
``clk_core`` registers, slow              2.789 to 3.507    3.895 to 4.273
``clk_core`` spread, slow and fast        0.718, 0.243 ns   0.379, 0.201 ns
Link port registers, worst from mean      0.103 ns (19)     0.189 ns (38)
Clock nets across an SRAM box             46                21
With a register across                    28                9
========================================  ================  ================

Run 18's crossing figures are recounted the new way, with each SRAM clock
pin at the macro's edge, and its port figure covers the 19 registers that
the old report found. The spread narrows from 0.718 to 0.379 ns, but the
routed wires add 0.10 ns to the tree stage's 0.278 ns.

``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` was stopped
after 17 minutes, once the sign-off command had failed the clock check::

    PASS  electrical   37 of 37 items passed, 151 s
    PASS  slack        78 of 78 items passed, 156 s
    PASS  gatesim      20 of 20 items passed, 201 s
    FAIL  clocks       16 of 20 items passed, 237 s
            fail slew/func/typ_1p20V_25C: 224.11 ps (at most 150),
            u_scan_lockup_0/GATE_N; 4 of 9285 pins over
    PASS  power        5 of 5 items passed, 340 s
    OPEN  routing      5 of 6 items passed, 562 s
    PASS  ir           2 of 2 items passed, 574 s
    PASS  rtl          7 of 7 items passed, 781 s

The design, size, bench, structure, placement, antenna, equivalence,
crossing, parasitic, grid, coverage, corner, exception, macro,
constraint, SDC and mutant checks had passed as well. DRC and LVS did not
finish, and no figure of run 19 went into ``runs/signoff.csv``.

The four pins hang on one leaf of the link tree's register tree
(``clknet_4_13_0_clk_link_root_regs``), a buf_8 at (1,719.8, 888.3) um that
drives two registers of the transmit FIFO 540 um to the east and a
synchronizer and a lockup latch of the receive FIFO 1,030 um to the west.
Release 1.1 had no such leaf, because its placement of the link FIFOs
differed. The tree stage's slew estimate had shown these pins over 150 ps
in every trial since the RTL change (543 ps at the latch), but the pins
over the bar were not read one by one, since in release 1.1 they had all
been link port registers, which the later stages repair. Commit c6104df gives the functional ECO a
step for them: the register clock pins of a net that see more than 220 ps
at the slow corner are grouped by place, and each group gets a buf_8
among its pins. On run 19 it gave the lockup net two leaves, one at each
end, and one subtree balancing stage's two registers, which lie far apart,
one each.

4. Run 19e
==========

Run 19e copied run 19's synthesis netlist, detailed-route database, its
extractions and the scan chain report into a fresh clone of commit c6104df
and ran the ECO stages, extraction, finish and GDS there at 12 threads, in
40 minutes. Commit c6104df changes only ``flow/12_eco.tcl`` against
272a260 among the files that the stages read, so every earlier stage is
the one that a clean build of c6104df makes at 12 threads. The functional
ECO printed::

    clock leaf eco_clock_leaf_0 on clknet_4_13_0_clk_link_root_regs takes 2 pins
    clock leaf eco_clock_leaf_1 on clknet_4_13_0_clk_link_root_regs takes 2 pins
    clock leaf eco_clock_leaf_2 on subtree_pad_26_clock takes 1 pins
    clock leaf eco_clock_leaf_3 on subtree_pad_26_clock takes 1 pins
    clock leaves for far pins 4 on 2 nets

and otherwise ran as in run 19 (58 buffers, 17 cells resized, 5 hold
buffers, no antenna net and no marker after its rounds). The second net is
a subtree balancing stage whose two registers lie far apart. The flow's
final figures equal run 19's but for the clocks that the new leaves
delay: ``clk_core`` setup +0.160 ns, hold +0.036 ns at the fast corner,
``clk_link`` setup +0.328 ns, and the ``clk_core`` spread 0.411 ns at the
slow corner (0.195 ns at the fast corner), where the two registers of the
balancing stage now come latest.

5. Sign-off of run 19e
======================

The sign-off command ran on run 19e's chip in its clone, ``signoff run
signoff/camden.toml -j 12 --record``, for 70 minutes, DRC the longest part
at 4,225 s, and ended in SIGNOFF OPEN with the routing tool row as the only
item open::

    PASS  electrical   37 of 37 items passed, 182 s
    PASS  slack        78 of 78 items passed, 191 s
    PASS  clocks       20 of 20 items passed, 257 s
    PASS  power        5 of 5 items passed, 521 s
    OPEN  routing      5 of 6 items passed, 577 s
    PASS  ir           2 of 2 items passed, 652 s
    PASS  lvs          24 of 24 items passed, 1589 s
    PASS  drc          3 of 3 items passed, 4225 s
    SIGNOFF OPEN camden (not signed off): 27 passed; open: routing; not
    applicable: lock, frozen, rebuilt, levels, faults, record

The routing row is the command's count of the 48 bond-pad ports on
TopMetal2, as in runs 14 to 18. The main figures are below against run 18
(release 1.1).

===========================================  =================  =================
Item                                         Run 18             Run 19e
===========================================  =================  =================
Verdict                                      OPEN, tool row     OPEN, tool row
Setup, func and mbist, slow                  +0.215 ns          +0.160 ns
Hold, worst over every mode, fast            +0.041 ns (shift)  +0.036 ns (func)
Port skew, clk_link, slow (bar 0.744)        0.259 ns           0.450 ns
Port skew, tck in shift, slow (bar 1.5)      0.693 ns           1.296 ns
Clock-pin slew, typical (bar 150 ps)         137.91 ps          123.73 ps
Slew and capacitance, every corner           met                met
Antenna, DRC, LVS                            met, 0, pass       met, 0, pass
IR drop, VDD and VSS                         0.39% and 0.32%    0.40% and 0.34%
Power over the virus window                  77.86 mW           80.13 mW
Clock trees over the virus window            14.44 mW           15.79 mW
SRAMs over the virus window                  19.47 mW           20.23 mW
Cells placed, utilization                    84,917, 56.3%      86,143, 56.8%
===========================================  =================  =================

The worst setup path runs from ``u_snap_ctl``'s ``found_channel`` register
to the enable of a snapshot queue gate. The balancing brings each gate's
clock ahead of its registers by the depth of its own tree, and the gate's
enable, launched from a register on the common arrival, loses that time.
The worst hold path runs from a burst detector register into the inputs of
``u_hist0`` at the fast corner. The port skews grow with the core tree's
insertion: in shift ``tck`` drives the core tree, whose registers now
arrive 4.3 ns after the pin, and the link port registers stay on their
own short tree. Of the 2.27 mW more over the virus window, 0.76 mW is the
512x32 SRAMs' new price, 1.35 mW the clock network and 0.13 mW
combinational logic. ``--record`` wrote ``runs/signoff.csv``, which this
record commits.

6. Power in real-time traffic
=============================

``make power-typical`` ran the workload case on run 19e's final netlist as
on runs 16 to 18 (81,021 core cycles, ``BENCH PASS``, every one of the
266,070 pins annotated in both windows). The power by group is below
against run 18, the SRAM rows counted edge by edge in both.

==================================  ==========  ==========  ==========  ==========
Group (mW)                          Training,   Training,   Combining,  Combining,
                                    run 18      run 19e     run 18      run 19e
==================================  ==========  ==========  ==========  ==========
Clock trees                         14.48       15.23       13.96       11.32
Registers                           23.24       22.37       19.23       11.26
Combinational logic                 12.62       12.71       1.33        1.36
SRAMs                               5.27        5.27        1.14        1.14
Pad cells                           1.16        1.17        0.29        0.30
Total                               56.78       56.75       35.95       25.38
==================================  ==========  ==========  ==========  ==========

The clock network by class, in the same windows, is below.

=================================  ========  ==========  ==========  ==========  ==========
Class (mW)                         Cells,    Training,   Training,   Combining,  Combining,
                                   run 19e   run 18      run 19e     run 18      run 19e
=================================  ========  ==========  ==========  ==========  ==========
Clock muxes                        3         0.022       0.025       0.022       0.025
Trunk repeaters                    44        0.416       0.737       0.416       0.737
Band taps                          3         0.076       0.077       0.076       0.077
Balancing stages                   32        0.479       0.319       0.479       0.319
Tree buffers                       1,277     6.237       6.712       6.134       5.445
Leaf buffers                       1,897     6.811       6.900       6.408       4.306
Clock gates                        259       0.442       0.464       0.420       0.415
Clock network                      3,515     14.484      15.234      13.956      11.324
=================================  ========  ==========  ==========  ==========  ==========

The combining targets are met: the clock network draws 11.32 mW (target at
most 12.0 mW) and the chip 25.38 mW (target at most 34.0 mW). The root gate
takes the lane sequencer's leaves and gates from 2.89 to 0.49 mW while
combining, and the registers below it stop drawing their clock pins'
internal power, which takes the register group from 19.23 to 11.26 mW. The
training window's total is 56.75 mW, under release 1.1's 56.78 mW, but its
clock network draws 0.75 mW more. The balancing costs it. The classes
were taken by release 1.1's names: the buf_16 band stages now carry a pass
number, so the 15 of them are counted with the 29 trunk repeaters (0.32 mW
more than release 1.1's trunk), and the buf_2 stages in front of early
subtrees are counted as tree buffers. ``scripts/clock_power.tcl`` now
takes both as balancing stages, which this run's figures do not yet show.
The busy lanes see every edge of the array gate while training. The pad
cells on the clock inputs are counted in the pad group.

``make sram-power`` ran on run 19e's final netlist and counted every
instance as on the netlists of runs 16 and 17, to the digit: the largest
difference between the count and the timer's price is 1.5415 mW at
``u_dly0`` for the 512x64 type and 1.3231 mW at ``u_hist0`` for the 512x32
type. The sign-off prices the types at 1.542 and 1.324 mW, so no instance
is carried short, and the chip is carried 1.66 mW over the count.

7. Own checks
=============

The own checks ran on run 19e's chip and views in its clone, by their make
targets, beside the sign-off. ``check-floorplan`` ran in run 19's clone,
whose placed database is the one that run 19e continues.

=============================  ====================================================================
Check                          Run 19e
=============================  ====================================================================
``check-floorplan``            Pass, utilization 52.8% placed (run 19's ``8_place.odb``)
``check-floorplan-final``      Pass, 56.8% final, 9,130 of 9,130 scan flops on the chains, 0 of 149
                               TopMetal2 lines too close
``four-state``                 Pass
``scan-shift-final``           Pass, 16 chains, 9,130 flops, 1,270 shift cycles
``check-layers`` and fault     Pass, 1,801,922 routed signal segments and vias on Metal1 to Metal5
``mbist-final`` and fault      Pass, all eight SRAMs within 5,570 core cycles, status 001
``views`` and ``views-fault``  Pass
``lane-gate`` and fault        Pass, seeds 1 to 3; the four faults fail
``clock-spread``               FAIL on its aim: 0.415 ns at the slow corner (0.192 ns fast)
``clock-spread-fault``         Pass, 1.835 ns with the fault
``ir-report`` and fault        Pass, no hot spot; worst tile 6.00 mV (VDD), worst clock cell 10.85
                               mV against 12, at 1.25 times the load
=============================  ====================================================================

``make clock-spread`` reads the views with the kit's Liberty, whose slow
arrivals run 0.03 ns later than the platform copy's that the flow and the
sign-off read, and it gives 3.941 to 4.356 ns at the slow corner where the
flow gives 3.910 to 4.321 ns. It also reports the worst clock-pin slew: 180.8 ps at a link port
register (``tx_data[10]``) and 182.6 ps at ``u_dly0``'s clock pin at the
slow corner, 95.0 ps at the fast corner, against the sign-off's bar of 150
ps at the typical corner.

8. Release bars
===============

``signoff run signoff/camden.toml --release -j 12 --out
build/signoff_release`` ran on run 19e's chip once ``runs/signoff.csv`` was
written, 26 minutes with DRC at 1,526 s::

    PASS  power        5 of 5 items passed, 347 s
    PASS  ir           2 of 2 items passed, 570 s
    FAIL  routing      5 of 6 items passed, 577 s
            fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at
            2050.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 1526 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL camden (not signed off): 28 passed; failed: routing; not
    applicable: lock, frozen, rebuilt, levels, faults

The release bars allow nothing open, so the routing tool row fails them, as
it failed releases 1.0 and 1.1. Every other check passes, and the record
check finds all 31 main figures within 2% of ``runs/signoff.csv``. Release
1.2 is made on that basis, and the design is not signed off.

9. Targets, and what was not run
================================

The targets of the change are set against run 19e below.

=============================================  ==================  ==================  =========
Target                                         Release 1.1         Run 19e             Met
=============================================  ==================  ==================  =========
Clock network, combining, at most 12.0 mW      13.96 mW            11.32 mW            yes
Chip, combining, at most 34.0 mW               35.95 mW            25.38 mW            yes
Chip, training, not above release 1.1          56.78 mW            56.75 mW            yes
Virus window, not above release 1.1            77.86 mW            80.13 mW            no
No SRAM carried short in the sign-off          ``u_hist0`` short   none short          yes
``clk_core`` spread, slow, at most 0.3 ns      0.718 ns            0.411 ns            no
No clock net with a register across an SRAM    28 nets             9 nets              no
Clock-pin slew under 150 ps, typical           137.91 ps           123.73 ps           yes
Clock-pin slew under 150 ps, slow              222.8 ps            182.6 ps            no
Clock-pin slew under 150 ps, fast              100.4 ps            95.0 ps             yes
Setup not below release 1.1                    +0.215 ns           +0.160 ns           no
Hold not below release 1.1                     +0.041 ns           +0.036 ns           no
=============================================  ==================  ==================  =========

The slow and fast clock-pin slews are ``make clock-spread``'s on the views,
and release 1.1's come from the same measure on its views. The spread is
the fourth change to the tree that misses its aim (three in the run 17
record and this one), so it stays open with its figure. The tree stage
met it on placement parasitics (0.278 ns), and the routed wires and the
ECO's far-pin leaves added the rest, so a trim of the leaves on the routed
chip, as a scripted ECO, is what remains to try. The crossings fall from
28 to 9, and ``19_trials/far_side_copies.patch`` takes them to one at the
tree stage. Setup and hold, the virus window and the slow corner's slew
were each tried once here, and their causes are in sections 5 and 6.

Release 1.2's chip was built in two steps: run 19 from a clean checkout
through the detailed route, and run 19e from the functional ECO at the
release's flow. A one-pass rebuild of the release commit was not run. The
routing tool row stays open, so the design is not signed off. No scan test
patterns have been generated. Real-time power covers instants 122 to 135
with one seed, and glitch power is left out. The views are timed with the
kit's Liberty (revision 0.1.4), the flow and the sign-off with the
platform's copy (0.1.3).
