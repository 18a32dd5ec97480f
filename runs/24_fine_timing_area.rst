..
   ===========================================================================
   24_fine_timing_area.rst    Fine timing folded into the passes: too large
   ===========================================================================

##############################################################
Run 24: fine timing folded into the passes, stopped by area
##############################################################

1. The latency miss
===================

The fine timing pass of run 23 (design specification, section 5.5) runs
after the delays and adds about 80 cycles to every burst. The requirements
hold a burst at 8 lanes to 1,500 cycles from its snapshot closing, and the
interface specification gives PASSES the range 1 to 4. At PASSES 4 the
RTL of run 23 misses: the ``staggered`` case written at PASSES 4, with the
bench check of commit 896af1a that holds every frozen event and
``TRAIN_MAX`` to 1,500 cycles, stops at its first burst on this RTL::

    BENCH FAIL staggered: channel 0 froze 1563 cycles after take-up, over
    1500 (at 449498.695 ns)

(``signoff run signoff/camden.toml --only bench`` on commit f5c01c8 with the
bench and the ``staggered`` case of commit 896af1a.) Release 1.2, which had
no fine timing, took 1,482 to 1,491 cycles at PASSES 4.

The bench's own runs at 3 passes give the steps of one burst as follows
(cycles from take-up, commit cb5634b): power 68, reference 10, alignment
933 (13 passes of 71 steps and about 17 cycles of stream stalls at pass
starts), delays 14, fine timing 80, first NLMS load 6, NLMS 112 a pass and
freeze 4. Each alignment pass is 71 steps because the eight lanes are read
one a cycle during the fill of the next pass, whose first accumulate must
come after the last read.

2. The folded design
====================

Commit 896af1a took the fine timing pass out. Every lane gained a second
accumulator that adds its sample times conj(s_k) at the training instants
without a multiplier; the power pass loaded lanes 0-3 with offset 0 and
lanes 4-7 with offset 1 of each antenna, alignment dealt lags -16 to +17 so
that the lanes at d_b and d_b + 1 held the other antennas' sums, and the
snapshot streams gained a third slot. With it the bench passed all 12 runs,
the longest training at 3 passes was 1,367 cycles and the ``staggered`` run
at PASSES 4 measured 1,479 (``make test`` on 896af1a, SIGNOFF PASS for lock,
design, bench, coverage and mutants).

3. The run
==========

Run 24 built commit 6cb49ae from a clean checkout (``make gds THREADS=12``).
Global placement stopped before it placed a cell::

    Error: 6_global_place.tcl, 61 lane row 2302 um wider than the core

Synthesis against run 23:

=================================  ==============  ==============
Module                             Run 23 (um2)    Run 24 (um2)
=================================  ==============  ==============
Alignment lane, each of 4          27,858          38,766
Training lane, each of 4           57,296          66,997
Lane array, outside the lanes      18,634          31,681
``lane_seq``, outside the array    106,697         138,697
Chip                               3,114,530       3,243,752
Instances in the synthesis report  68,144          79,119
=================================  ==============  ==============

The chip grew by 129,222 um2. A lane's timing accumulator alone is about
9,100 um2 (Yosys on ``lane.v`` with and without it, slow Liberty). The
outline is fixed at RTL freeze: run 23 placed 1,207,525 um2 of cells and
1,060,054 um2 of macros in a core of 4,247,102 um2 (53.4%), so the
floorplan check's upper bar of 55% leaves about 68,000 um2, and the lane
fences (62% full, 300 um high) leave about 40,000 um2 of lane cells. The
folded design fits neither. Commit 9498c36 returns the RTL, model, bench and
cases to commit cb5634b, and the latency at PASSES 4 stays open.

4. The flow of commit 6cb49ae
=============================

The same commit added a third timing corner, ``kit``, that reads the kit's
slow Liberty (revision 0.1.4) beside the platform's two, and moved the
routed-chip ECO's far-pin leaves ahead of a buffer that drives their net. On
run 23e's final database the kit corner read -0.151 ns at two snapshot hole
gate enables, the slow corner +0.094 ns. A copy of run 23e's detailed route
taken through that commit's ``12_eco.tcl`` (3 threads) stopped after the
timing repair::

    worst slack max -0.101
    worst slack min 0.005
    [ERROR EST-0104] inconsistent parasitics state
    Error: 12_eco.tcl, 119 EST-0104

so the far-pin change never ran to an end. Commit f5c01c8 returns the flow
to commit cb5634b. A second trial inserted each leaf on its own net as
before and then moved the leaf's input to the buffer's input net with the
timer's ``disconnect_pin`` and ``connect_pin``. It ran through 13_finish on
the same copy, but the spread stayed where it was::

    clock      corner   sinks   mean_ns    min_ns    max_ns spread_ns
    clk_core   slow      8756     3.785     3.628     4.084     0.457

The latest pins stay at 4.084 ns. The wire of more than 800 um to them now
runs ahead of the new leaf, so the unchanged figure points to the wire and
not to the extra stage, but their paths were not read. The change was not
committed.

5. What the next RTL has to meet
================================

Release 1.2 already took up to 1,491 cycles at PASSES 4, so fine timing can
cost at most about 9 cycles net unless other steps get shorter, and the
design may grow by no more than about 40,000 um2 of lane cells and 68,000
um2 in all. Estimates, none of them built or simulated: two samples a step in
the power pass, with lanes 4-7 taking the odd samples, saves about 30
cycles; a fine timing pass that pops two samples a step and skips the two
between training points takes about 49 cycles instead of 80; a third stream
slot saves the 17 stall cycles for about 17,000 um2. Together they reach
about 1,490 cycles at PASSES 4, too close to the bar. Fine timing of the
reference from the broadcast in the first alignment pass, and of each other
antenna from its own snapshot while the later passes align the next one,
leaves only the last antenna's sums after alignment (about 37 cycles with
two samples a step).
