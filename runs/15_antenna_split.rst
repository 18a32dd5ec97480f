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
``make signoff THREADS=10 SIGNOFF_ARGS="-j 10 --record"`` then ran the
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
diode ANTENNA_ and the count of cells so named. The three diodes that the
split took out in run 15's detailed route left free numbers, so the
functional ECO's first diode round reused a name that stood, got no cell,
and stopped with signal 11 in ``setDiodeLoc`` (``make gds`` failed after 74
minutes). Commit 3c91eb2 let the highest-numbered diodes take the free
numbers before each round. On the database saved just before the crash the
round then inserted 14 diodes.

**Open net after the renaming.** With that commit the functional and
test-mode ECOs ran, and a first pass of the command's slack, clocks,
electrical, antenna and routing checks passed all but routing, which found
``net1137`` open: the diode ANTENNA_350, new in the first round after two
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
rule broken, with only the top-layer item open on the 48 bond-pad ports,
the pending tool row. The whole command (``make signoff``, 12 cores,
``--record``) had not ended at this record's commit, so no verdict of run 15
is given here and ``runs/signoff.csv`` keeps run 13's figures.
