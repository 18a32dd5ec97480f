..
   ===========================================================================
   25_latency.rst    Burst latency at PASSES 4, RTL and placement
   ===========================================================================

#############################################
Run 25: burst latency at PASSES 4, placement
#############################################

1. Cause and mend
=================

With the fine timing pass of run 23, the ``staggered`` case at PASSES 4
froze its first burst 1,563 cycles after take-up, over the 1,500 of the
requirements (``24_fine_timing_area.rst``, section 1). The folded design of
run 24 did not fit the outline, so commit f70005d keeps the fine timing pass
of the design specification, section 5.5, and shortens the other steps
(section 7): three-word snapshot streams, fine timing at one word a step,
the power pass at two samples a step on all eight lanes, a 4-step fill for
passes within one antenna, and lanes read two a cycle. Cycles from take-up
to frozen weights, from ``$display`` lines added to a copy of
``lane_seq.v`` for the bench's runs (not committed):

===============================  ===============  ===============
Step                             Commit cb5634b   Commit f70005d
===============================  ===============  ===============
Power                            68               36 to 42
Reference                        10               8
Alignment                        933              883 to 890
Delays                           14               10
Fine timing                      80               35 to 50
First NLMS samples               6                5 to 6
NLMS, a pass                     112              112
Freeze                           4                4
Longest burst at 3 passes        1,459            1,343
Longest burst at PASSES 4        1,563 (first)    1,451
===============================  ===============  ===============

The bench of commit f70005d holds the ``staggered`` run at PASSES 4 and its
``TRAIN_MAX`` to 1,500 cycles. On the RTL of commit cb5634b it stops at
the first burst::

    BENCH FAIL staggered: channel 0 froze 1563 cycles after take-up, over
    1500 (at 449498.695 ns)

``make test`` on commit f70005d ended in SIGNOFF PASS for lock, design,
bench, coverage (98.7% lines, 96.5% branches) and mutants (27 of 30, 15 of
20 in control), ``bench_train_cycles`` 1,451 and the power-virus run 47,847
cycles. ``make lane-gate`` passed.

2. Area
=======

Every variant was placed with ``make place THREADS=8`` and held to the
floorplan check, whose bar is 55% of the core.

=============================================================  ===========  ==========
Variant                                                        Utilization  PASSES 4
=============================================================  ===========  ==========
Run 23's RTL                                                   0.534        1,563
Three-word streams, word-step timing, two-sample power,        0.553        1,470
fill from four samples on, lanes 4-7 copied for the readout
Two-sample fill instead of the look-ahead                      0.551        1,464
Lanes read two a cycle instead of the copy                     0.550        1,451
Power total kept in the timing difference register             0.549        1,451
=============================================================  ===========  ==========

The last row is commit f70005d (1,270,804 um2 of cells, 1,060,054 um2 of
macros, core 4,247,102 um2). The streams without their third word measured
1,537 cycles at PASSES 4 on the bench, so the third word stays. The margin
to the bar is about 5,000 um2, so a placement with more repair buffers, at
another thread count or after a later change, can fail the check.

3. Timing at placement
======================

The placement report of commit f70005d:

====================  ===========  ===========
Check                 Run 23       Run 25
====================  ===========  ===========
clk_core setup, slow  +0.537 ns    -1.489 ns (39 endpoints)
clk_core hold, fast   -0.240 ns    -0.204 ns
====================  ===========  ===========

Every failing endpoint is a stream register of ``lane_seq`` (``ptrs``,
``valid``, ``head``). The worst path starts at ``low_lag``, goes through
the pass geometry (``low_count``, ``pass_fill``), the stream's availability
and the alignment advance to the pops, and has two weak drivers of 1.40 ns
and 1.57 ns on long nets. An earlier variant failed at ``best`` through the
two compares of the readout in series, which commit f70005d puts side by
side. ``make repair`` on the same placement left -0.716 ns at 18
endpoints, all stream registers, on the same path through ``low_lag``. A
trial that registered the pass geometry moved the worst path to the state
register and read -1.705 ns at placement, so it was not committed. The
stream pops have to come off this path before the design is laid out.

4. Not done
===========

The RTL has not been routed or signed off, so the clock spread and setup
with the kit's Liberty, which the next layout must hold to 0.415 ns and
-0.106 ns, were not measured on it, and its setup after repair misses by
0.716 ns.
