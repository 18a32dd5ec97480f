..
   ===========================================================================
   26_layout.rst    Layout of the latency and step shift mends
   ===========================================================================

###############################################
Run 26: layout of the latency and power mends
###############################################

1. Changes
==========

Run 26 lays out the RTL of the burst latency mend (commit f70005d, run 25)
with two more changes to ``lane_seq``:

- The four antenna powers are summed in a 24-bit register (commit de20944).
  Four sync windows of (-128, -128) add to 2^23, which wrapped the 23-bit
  register to 0, so such a burst trained with pshift 0 and its weights
  saturated. The ``corners`` case now ends with that burst on all 16
  channels (commit 820199a), and on the RTL before the mend it fails::

      BENCH FAIL corners: channel 0 symbol 1 soft bits 4631 (-15 -15 -15),
      expected 7fdf (-1 -2 -1)

- The pass geometry and each stream's modes are registers (commit
  d6e1f97). Run 25's worst path ran from ``low_lag`` through the pass
  geometry to a stream beside its SRAM, back to the sequencer as ``avail``
  and out again as ``pop``: three crossings between the lane channel and
  the streams. The geometry of a pass is now registered when the pass
  starts, and the two-sample, word-step and word-wrap modes of each stream
  are set with the state, so a stream's ``avail`` depends on its own
  registers alone. The bench's cycle counts did not change (1,451 cycles at
  PASSES 4, 47,847 in the power-virus run).

The placement reports of the two commits, both ``make place THREADS=8``:

====================  ===========  ===========
Check                 Run 25       Run 26
====================  ===========  ===========
clk_core setup, slow  -1.489 ns    +0.029 ns
clk_core hold, fast   -0.204 ns    -0.238 ns
Utilization           0.549        0.550
Cell area             1,270,804    1,273,778 um2
====================  ===========  ===========

The utilization stands at the check's bar of 0.55 with 2,074 um2 to spare.

2. Flow
=======

Run 26 built the chip in one clone of commit d6e1f97 with the routed-chip
ECO script of commit d43aa4c, which is the flow of main. The stages up to
``9_repair_timing`` are those of the placement above (``make place`` and
``make repair`` at 8 threads, in a copy of the same files), and ``make gds``
ran the stages from ``10_cts`` at 12 threads. A rebuild that places at 12
threads will not give the same database. The flow's own reports:

=====================  ==========  ==========  ==========  ==========
Stage                  Setup (ns)  Hold (ns)   Overflow    DRC
=====================  ==========  ==========  ==========  ==========
``9_repair_timing``    +0.018      -0.238      not run     not run
``10_cts``             +0.151      +0.049      not run     not run
``11_global_route``    -0.015      +0.039      0           not run
``13_finish``          +0.389      +0.040      0           0
=====================  ==========  ==========  ==========  ==========

Global route used 33.6% of Metal2 and 30.7% of Metal3. Detailed routing
ended with no violation after one antenna round of 9 nets. The ECO stage
gave 24 clock pins a leaf of their own, 21 of them on the per-channel
``peak_clk`` gated trees of ``snap_ctl``, whose registers lie more than
800 um from their leaf buffer or see more than 220 ps, and swapped no
driver.

3. Clock spread and the kit's Liberty
=====================================

``make views`` times the views with the kit's Liberty (revision 0.1.4). Its
slow read-back printed::

    note  slow func setup worst slack 0.125 ns at u_core/u_lane_seq/error[25]$_DFF_P_/D

so the views meet setup with that revision too (run 23: -0.151 ns,
release 1.2: -0.106 ns). ``make clock-spread`` on the same views::

    note  slow  earliest 1         3.746  u_core/u_lane_seq/g_stream[0].g_slot[1].word[34]$_DFF_P_/CLK
    note  slow  latest 1           4.573  u_core/u_snap_ctl/g_channel[8].stale_burst$_DFF_PN0_/CLK  eco_clock_leaf_20_clock33202
    note  slow  p01_ns             3.784
    note  slow  p99_ns             4.239
    FAIL  slow: clk_core spread 0.827 ns, limit 0.300 ns

The spread is 0.827 ns, worse than run 23's 0.457 ns and release 1.2's
0.415 ns. The tree builder's report gave 0.336 ns before routing. The
latest 30 registers are all ``stale_burst`` and ``peak`` registers of
``snap_ctl`` on the ECO's new leaves. Timed on the detailed route before
the ECO (a script of this run's own, not committed), the same
``stale_burst`` registers were already the latest at 4.223 to 4.305 ns
against 3.693 ns for the earliest register, a spread of 0.612 ns, and the
ECO's leaves added up to 0.27 ns on top. The earliest registers are
words of stream 0's slot 1, behind its slot clock gate; why they are early
was not read. The cause of the late end is the placement of each channel's ``peak_clk`` registers
across the south band, which the tree builder covers with two leaf
buffers; it was not mended in this run.

The routed-chip ECO of commit d43aa4c swaps a buf_1, buf_2 or buf_4 that
drives slow clock pins within 800 um for a buf_8, where the ECO before it
hung a leaf below it. It found no such driver in run 26. Run 23e's
detailed route taken through that ECO and the stages after it (3 threads,
a copy outside the build, no sign-off) swapped the padding buffer
``subtree_pad_12`` and gave the flow's report below, where run 23e's
latest pins had been the two below that buffer:

===================================  ==========  ==========
Flow's report, slow corner           Run 23e     Trial
===================================  ==========  ==========
``clk_core`` latest register         4.052 ns    3.938 ns
``clk_core`` spread                  0.456 ns    0.343 ns
``clk_core`` setup                   +0.094 ns   +0.060 ns
``clk_core`` hold, fast              +0.050 ns   +0.050 ns
===================================  ==========  ==========

4. Sign-off
===========

``make signoff-run SIGNOFF_ARGS="-j 12 --record"`` on run 26 (signoff
1.6d, the bench of commit d6e1f97) ended in::

    FAIL  drc          3 of 4 items passed, 5907 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
            coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at
            (2000.00, 1200.00) in camden
    SIGNOFF FAIL camden (not signed off): 26 passed; failed: drc; open: routing

Every other check passed, LVS, IR and the clock check's pin slew among them,
and the routing row is the command's known fault for a padded chip. The fill
step was not changed, and the rule stands in ``signoff/pending``. The
figures, in ``runs/signoff.csv``:

=======================================  ==============  ==============
Item                                     Run 23          Run 26
=======================================  ==============  ==============
Setup, func and mbist, slow              +0.094 ns       +0.389 ns
Hold, worst over every mode, fast        +0.048 ns       +0.040 ns
Clock-pin slew, typical (bar 150 ps)     166.27 ps       147.77 ps
Port skew, ``clk_link`` and ``tck``      0.376, 0.952    0.497, 1.207 ns
Power over the virus window              80.85 mW        84.99 mW
IR drop, VDD and VSS                     0.42%, 0.34%    0.42%, 0.35%
Cells after synthesis                    68,112          71,837
Spread on the views, slow                0.457 ns (23e)  0.827 ns
Setup on the views, kit's Liberty        -0.151 ns       +0.125 ns
DRC, LVS                                 pass, pass      M2Fil.h, pass
=======================================  ==============  ==============

The project's own checks on run 26 passed (four-state, floorplan and final
floorplan, scan shift through 16 chains of 613 to 614 flops in 1,356
cycles, signal layers, views read back, MBIST on the final netlist with
status 001 in 5,570 cycles, IR report with no hot spot, lane gate, each
fault target) except ``make clock-spread``.

5. Not done
===========

The fill is not mended and run 26 is not signed off. The clock spread is
worse than release 1.2's and was not mended. ``make power-typical`` and
``make sram-power`` were not run on run 26, and its sign-off priced the
SRAMs with release 1.2's figures. The full-scale burst of the ``corners``
case ran on the RTL only, since the sign-off used the bench of commit
d6e1f97. The port and scan tables of the integration notes that name run 23
were not measured again.
