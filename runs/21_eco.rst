..
   ===========================================================================
   21_eco.rst    Timing ECO on release 1.2's chip, release 1.3
   ===========================================================================

##############################################
Run 21: timing ECO on release 1.2's chip
##############################################

1. The ECO
==========

Release 1.2's chip is timed by its flow and by its sign-off with the flow
platform's copy of the standard-cell Liberty, revision 0.1.3. Its hand-off
views are timed with the kit's installed revision, 0.1.4, in which eleven
enables of the snapshot queue's clock gates missed setup at the slow corner
by up to 0.106 ns (record of run 20, section 5). Release 1.3 takes the
library update as an ECO on release 1.2's routed database. The release's
RTL, constraints and flow stay as they are, so ``make gds`` still builds
release 1.2's database, and ``make timing-eco`` (``eco/``) runs four stages
on its final database into ``build/eco``.

=============  ==============================================================
Stage          Change
=============  ==============================================================
``1_clock``    The queue gates' trees move ahead of the gates, far clock pins
               get copies of their leaf, and leaves whose registers lie
               across an SRAM get a copy on the far side
``2_timing``   Leaf copies for pins still over 145 ps on the extraction,
               then setup and hold repair in ``func``
``3_test``     Hold repair with ``scan_en`` free, for shift and capture
``4_finish``   Final database, DEF, netlist, extraction and reports
=============  ==============================================================

Every stage reads the kit's Liberty for cells, pads and SRAMs, extracts
the routed result in a session of its own, and routes only what it changed.
``signoff/camden_eco.toml`` signs off the ECO's chip with the same limits
as release 1.2 (``camden_eco.limits.toml``), the kit's Liberty at the three
corners, a ``[frozen]`` table whose start is release 1.2's final database,
and the ECO's aims as goals. The settings that both configurations share
moved into ``signoff/camden_chip.toml``. The revisions that each part reads
are listed below.

=======================================  ===================  ==================  ==================
Part                                     Standard cells       512x64 SRAM         Pads, 512x32 SRAM
=======================================  ===================  ==================  ==================
Release 1.2's flow (``flow/``)           platform, 0.1.3      kit                 kit
The ECO (``eco/``)                       kit, 0.1.4           kit                 kit
Hand-off views (``make views``)          kit, 0.1.4           kit                 kit
``signoff/camden.toml``                  platform, 0.1.3      platform            kit
``signoff/camden_eco.toml``              kit, 0.1.4           kit                 kit
=======================================  ===================  ==================  ==================

The platform's 512x64 view differs from the kit's only in a capacitance
limit written as a string. Both cell revisions give every cell the same
capacitance limits, so the release's capacitance buffering, which reads
the platform's copy for its limits, holds in the ECO as well.

2. Queue gate enables
=====================

With the kit's revision the worst setup path of release 1.2 runs from
``u_snap_ctl``'s ``found_channel[2]`` register to the enable of
``g_queue[0].u_gate``. The launch register is clocked 4.248 ns after the
pin and the gate 3.258 ns after it (early derate), so the enable loses
almost a nanosecond to the clock. The lines below are from the release's
path at the slow corner::

    4.246 ^ clkbuf_leaf_124_core_trunk_south_tap_clock_regs/X (sg13g2_buf_4)
    4.248 ^ u_core/u_snap_ctl/found_channel[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   11.494 ^ u_core/u_snap_ctl/g_queue[0].u_gate/u_gate/GATE (sg13g2_slgcp_1)
   ...
   11.523 ^ clkbuf_leaf_15_core_trunk_south_tap_clock/X (sg13g2_buf_4)
   11.525 ^ u_core/u_snap_ctl/g_queue[0].u_gate/u_gate/CLK (sg13g2_slgcp_1)
   -0.217   library setup time
   -0.106   slack (VIOLATED)

Each of the 16 queue gates hangs on a leaf of the south tap's tree and
reaches its four registers through a tree of its own that the clock tree
stage built: one buf_8 below the gate and two buf_8 below that, each
driving two registers. The balancing aligns the registers with the rest
of the chip, so the gate's own clock comes earlier by its cell delay and
by those two buf_8 stages. The enable's 29 cells are not the cause.

The clock stage of the ECO moves the branch from each such gate to its
first leaf, two buf_8, ahead of the gate, and keeps the other buf_8 below
it as the one leaf of its four or five registers. The registers keep
their arrival, and the gate's clock comes about 0.23 ns later. A first
version let the gate drive its pins itself, with a copy of the gate for
more than three pins. On its route the gates' pins saw 141 to 163 ps at
the slow corner, and each copy loaded the enable's last cell (a nor2_1)
twice, which cost 0.06 ns there and 0.03 ns of setup time at the gate, so
``g_queue[13]`` kept only +0.007 ns. That version was dropped.

After the ECO the same path reads as below at the slow corner, from the
final extraction::

   4.247 ^ u_core/u_snap_ctl/found_channel[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  11.224 ^ u_core/u_snap_ctl/g_queue[0].u_gate/u_gate/GATE (sg13g2_slgcp_1)
   ...
  11.669 ^ clkbuf_0_u_core/u_snap_ctl/g_queue[0].entry_clk/X (sg13g2_buf_8)
  11.757 ^ clkbuf_1_1__f_u_core/u_snap_ctl/g_queue[0].entry_clk/X (sg13g2_buf_8)
  11.758 ^ u_core/u_snap_ctl/g_queue[0].u_gate/u_gate/CLK (sg13g2_slgcp_1)
  -0.219   library setup time
   0.395   slack (MET)

The setup repair of the timing stage then sized eight cells on these and
the link FIFO's read paths, which lost 0.015 ns of their margin with the
kit's revision. The queue enables are no longer the worst paths.

3. Clock leaves
===============

Trial H2's leaf copies (record of run 20, section 6) run on the routed
database as the clock stage's first step. Release 1.2's four far-pin
leaves, each a buf_8 below its old leaf, take their input from the net
that feeds the old leaf and so become copies of it. Then every clock pin,
SRAMs included, over 150 ps at the slow corner is grouped by place, and
each group gets a buf_8 copy of its leaf among its pins. Leaves left
without loads go, and a balancing buf_2 that feeds copies takes the size
of a leaf. On run 21 the step made 23 copies on 10 nets and removed 10
leaves. The far-side copies of ``19_trials/far_side_copies.patch`` follow
as a step on the routed chip: each buffer whose registers or lockup
latches lie across an SRAM from it gets a copy among them, fed from its
own input net. It made five copies, and every input net had room under the
fanout limit of 8.

The clock stage judges its copies on wire estimates for the nets it
changes. On its route five clock pins were still over 145 ps, among them
``u_dly1``'s clock pin at 165 ps, so the test-mode stage, which comes next,
gives those pins copies too, on the clock stage's extraction (five copies
on four nets). The clock trees are final after that stage, and the
functional repair comes last on their extracted wires.

The flow's final report and ``make clock-spread`` on the views give the
figures below, all with the kit's revision.

==========================================  ================  ================
Figure                                      Run 20            Run 21
==========================================  ================  ================
Clock pins over 150 ps, slow                53                0 (144.2 ps)
Clock-pin slew, fast, registers and SRAMs   95.0, 81.1 ps     60.9, 63.6 ps
Clock nets with a register across an SRAM   8                 0
``clk_core`` spread, slow, views            0.415 ns          0.433 ns
==========================================  ================  ================

The spread is worse than release 1.2's. The latest registers are now
the snapshot queue's (4.36 ns against a mean of 4.15), because the leaf
kept below each queue gate adds a stage that the gate's lighter load
does not pay back. This misses the aim of not being worse than release
1.2's 0.415 ns.

4. Timing repair
================

The functional stage repairs setup to a margin of 0.15 ns and hold to 0.08
ns, and the test-mode stage hold to 0.08 ns with ``scan_en`` free, all with
the kit's revision. Two faults of the tools shaped the stages. The setup
repair's buffer removal stops the run on a chip that an earlier ECO stage
has routed (GRT-0703, ``No segment was found in the routing that connects
to the pin position``), so the setup repair keeps every buffer. The
electrical repair counts antenna diodes as fanout, and on the first run
of the test-mode stage it split a net of ``g_stream[2].head``'s fanout
that the route had given three diodes (11 loads against 8), with a buf_2
that cost the lane sequencer's pointer paths 0.87 ns and the chip -0.281
ns of setup at the slow corner (22 endpoints). The ECO's stages therefore
run no electrical repair after the clock stage, and buffer slow and loaded
drivers as release 1.2's test-mode stage does. The first run also
repaired hold before the late leaf copies were routed, and ``u_dly1``'s
address read +0.001 ns at the fast corner after its clock pin had a copy,
so the functional repair now comes after the test-mode stage.

The functional stage sized five cells and swapped one pin for setup and
added two hold buffers. The ECO added 26 clock leaf copies, 182 hold
buffers and 94 other buffers, removed 14 clock buffers and resized eight
cells (``build/eco/cost.txt``). Its flow figures at the end are setup
+0.117 ns (``u_pkt_parse/word_last``) and hold +0.059 ns in ``func``.

5. Sign-off
===========

``signoff run signoff/camden_eco.toml -j 10 --record`` ran on the chip in
the clone for about 70 minutes, DRC at 4,056 s::

    FAIL  slack        76 of 78 items passed
          fail hold/shift/fast_1p32V_m40C: -0.040098 ns, u_core/u_link_rx/
          u_fifo/gen_word[28].word[14]$_DFF_P_/Q to u_core/u_pkt_parse/
          word_data[14]$_DFFE_PP_/D
          fail hold/capture/fast_1p32V_m40C: -0.04012 ns, the same path
    PASS  frozen       5 of 5 items passed
    FAIL  routing      5 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        5 of 6 items passed
    SIGNOFF FAIL camden_eco (not signed off): 26 passed; failed: routing,
    slack, goals

The functional stage's setup repair sped up the link FIFO's read path into
``u_pkt_parse``, which in shift and capture is a hold path on ``tck``, and
no test-mode hold repair followed it. The routing row fails because its
pending key named only ``camden``, and now names ``camden*``. Equivalence,
gate-level simulation, LVS, DRC, IR and the frozen start pass.

=============================================  =================  =================
Figure (sign-off command)                      Run 20, kit's lib  Run 21
=============================================  =================  =================
Setup, func and mbist, slow                    -0.106 ns          +0.117 ns
Hold, worst, fast                              +0.012 ns (shift)  -0.040 ns (shift)
Clock-pin slew, typical                        124.57 ps          90.80 ps
Port skew, worst (``tck`` in shift)            1.294 ns           1.341 ns
Power over the virus window                    80.13 mW           81.73 mW
Clock trees over the virus window              15.79 mW           16.58 mW
IR drop, VDD                                   0.40%              0.41%
Cells placed                                   86,143             86,448
=============================================  =================  =================

Run 20's timing figures with the kit's revision come from the same
configuration run on its chip with ``--only timing``, and its power and
IR from its own sign-off. The ``--record`` of this run was not committed,
and the release bars were not run.

6. Run 21
=========

Run 21 is a fresh clone of commit adbe2ea with an empty build folder and
an empty home folder. ``make gds THREADS=12`` built release 1.2's database
in 94 minutes, and its final DEF and netlist equal run 20's apart from the
22 net names that carry the checkout's path. The clone was then moved to
the ECO's commits, which change no file that the release's stages read
(``git diff --stat adbe2ea`` lists ``eco/``, ``signoff/``, the Makefile,
``.ci/run`` and documents). ``make timing-eco THREADS=12`` ran three times
in the clone: with the gate copies of section 2 (stopped after its first
stage), with the first order of stages of section 4 (its test-mode result
failed setup), and with the release's scripts, each time after the
previous version's stages had been removed, so that only the clock stage
of the second run, whose script is the release's, was kept. The sign-off
command, the own checks and the power measures then ran side by side in
the clone, at 10, 2 and 2 threads, rather than as one ``make signoff``.
A one-pass ``make signoff`` of release 1.3 from a clean checkout has not
been run.

Own checks on run 21: ``check-floorplan-final`` (56.9%, 9,130 flops on
the chains, no TopMetal2 fault), ``check-layers`` (1,809,436 segments),
``mbist-final`` (status 001 within 5,570 cycles), ``views``,
``four-state``, ``lane-gate`` and the fault targets pass. ``clock-spread``
fails on its aim (0.433 ns). ``scan-shift-final`` first failed because it
looked for the chain report beside the ECO's database and passed once
pointed at the release's report, which the ECO leaves unchanged. The views
give +0.117 ns setup at slow and +0.059 ns hold at fast in ``func``, the
same as the flow. ``make power-typical`` gives 15.78 mW of clock trees in
the training window and 11.87 mW while combining. ``make sram-power``
gives a largest difference of 1.323 mW for the 512x32 type at
``u_hist0``, as in ``[power] macro_mw``.

7. What was not run
===================

``make platform-timing`` ran on the ECO's chip and ended in SIGNOFF
PARTIAL with 8 checks passed, but its figures were not read. The release
bars were not run, and ``make ir-report`` was not read on this chip. Release 1.3 is not made. The next run needs a
test-mode hold stage after the functional repair and a queue-gate leaf
that does not delay its registers.
