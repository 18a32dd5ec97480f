..
   ===========================================================================
   23_fixes.rst    Four faults of release 1.2 mended and laid out
   ===========================================================================

####################################################
Run 23: four faults of release 1.2, one new layout
####################################################

1. Faults and mends
===================

Release 1.2's chip had four faults, three in the RTL and one in the flow
and constraints. Each mend has a test that fails on release 1.2 and passes
now.

**Snapshot samples lost while a channel trains.** ``snap_ctl`` dropped
every sample of a closed or training channel, so a later burst on the same
channel whose window covered those instants was trained on the samples of
128 instants earlier still in the slot. A closed or training channel now
drops only its samples after E+45, whose slots hold its window. The last
dropped instant is kept per channel for 128 instants, and a burst that
opens with it at E-82 or later is stale: trained, never combined, and
reported by an overrun event with bit 15 set (design specification,
section 5.3). At the real-time rate no sample is dropped. The ``rebursts``
run puts second bursts over instants that arrived during training, at the
real-time and at the full link rate, with a stale burst and a clean burst
opened after another channel's drops. On release 1.2's RTL it fails with
wrong soft bits on channels 2, 5, 7, 10 and 14 and eight soft-bit packets
for the stale burst.

**Burst timing a sample early.** The peak search keeps the first of equal
scores, so clean bursts were timed up to a sample early. A fine timing pass
after alignment correlates every antenna with the training points at
offsets 0 and +1 from M and moves the anchor to M+1 when that metric is
larger (section 5.5). On 1,000 model bursts per noise level with a random
timing phase, the share timed at the nearest sample went from 67% to 94%,
and no burst has bit errors up to 2 LSB rms noise (2.7% to 5.8% before).
The ``timing`` run decodes 16 clean bursts with timing phases between 0.75
and 0.9 of a sample without one bit error. On release 1.2's RTL channels 0
and 7 carry bit errors. Take-up to freeze grew from 1,379 to 1,459 cycles.

**Link restart asserted asynchronously into core logic.** The core side of
the link restart came from a reset synchronizer on ``rst_core_n &
rst_link_n``, so ``restart_n`` fell at any point of the core cycle. It is
now ``u_restart_core_sync``, a two-stage synchronizer of ``rst_link_n`` on
``clk_core`` whose flops the core reset pin clears, behind the test-mode
bypass. Simulation cannot show the fault, so the paths are listed below.

**Detector registers caught by the synchronizer patterns.** The scan
exclusion and the SDC's first-stage pattern ``*/stage1*`` also matched the
16 ``stage1_*`` pipeline registers of ``burst_det``. Every synchronizer
instance is now named ``*_sync`` and the patterns are ``*_sync/stage1*``.
The floorplan check fails on any flop off the chains that is neither a TAP
register nor a synchronizer first stage, and its fault input takes
``stage1_valid`` off its chain. 4_scan leaves 107 flops out, 123 before.

2. Link restart paths
=====================

``restart_n`` now falls one clock-to-output after a ``clk_core`` edge, two
edges after the pin, and its fall is timed as recovery and removal at every
register below. Each register it clears and each core-reset register that
loads from them is listed below.

=============================================  =====================================================
Cleared by ``restart_n``                       Loaded from it on the core reset alone
=============================================  =====================================================
``pkt_parse`` ``smp_valid``                    ``burst_det`` ``queue_write``, ``queue_count``
``pkt_parse`` ``word_valid``, ``state``        ``pkt_parse`` ``instant`` (instant advance)
``pkt_parse`` ``cfg_wr``, ``cfg_addr``         ``cfg_regs`` CONTROL to BURST_LEN, counter clears
``pkt_build`` ``read_pending`` and response    ``pkt_build`` ``event_head``, ``event_count``
transmit FIFO write side and ``txf_free``      ``pkt_build`` ``soft_head``, ``soft_count``
receive FIFO read side, overflow synchronizer  ``pkt_parse`` framing and ``cfg_regs`` STATUS
=============================================  =====================================================

The link side still clears its FIFO pointers at the pin. The core reads its
FIFO flags (``read_empty``, ``write_full``, ``write_free``) from registers
behind the pointer synchronizers, so a pointer caught in mid-change reaches
core logic one edge after ``restart_n`` has fallen. Packets written to the
transmit FIFO in the two cycles before are lost with its contents
(specification, section 6). A core reset still clears ``restart_n`` at
once through the synchronizer's own reset.

3. The run
==========

Commit 5dbe51e was cloned afresh with an empty build folder, and ``make gds
THREADS=12`` ran in 106 minutes. A first layout of the snapshot, restart
and scan mends alone (run 22, the working tree over 7e34247) was stopped in
the detailed route when the fine timing landed. Commits after 5dbe51e up
to b1beb6e change the model, the cases and the documents only.

=====================  ==========  ==========  ==========  ===========
Stage                  WNS (ns)    Hold (ns)   Overflow    Cells
=====================  ==========  ==========  ==========  ===========
Synthesis              ..          ..          ..          68,112
9_repair_timing        +0.275      -0.240      ..          ..
11_global_route        +0.017      +0.052      0           ..
13_finish              +0.094      +0.050      0           87,792 placed
=====================  ==========  ==========  ==========  ===========

4. Sign-off
===========

``make signoff THREADS=12 SIGNOFF_ARGS="-j 14 --record"`` ran on run 23 in
the same clone, updated to 3db25af. The command ended in SIGNOFF FAIL on
the clock-pin slew alone, beside the routing tool row::

    FAIL  clocks       16 of 20 items passed, 263 s
            fail slew/func/typ_1p20V_25C: 166.27 ps (at most 150),
            u_core/u_link_rx/u_fifo/gen_sync[4].u_read_sync/stage2$_DFF_PN0_/CLK;
            2 of 9504 pins over
    OPEN  routing      5 of 6 items passed, 778 s
    PASS  lvs          24 of 24 items passed, 2134 s
    PASS  drc          3 of 3 items passed, 5198 s
    SIGNOFF FAIL camden (not signed off): 26 passed; failed: clocks; open:
    routing

Both pins hang on one net whose ``sg13g2_buf_16``, placed by the tree
stage's length repair, stands 1,220 um east of them. Their slew at the slow
corner is 208 ps, under the 220 ps at which the routed-chip ECO gives far
pins a leaf, because that bar was set from pins whose driving cell sets the
slew. The wire sets it here, so the typical slew stays near the slow one.
The ECO now also gives a leaf to register clock pins farther than 800 um
from their driver (commit cc02d23). On run 23 only these two pins are that
far. Run 23e took run 23's detailed route through the ECO stages of
cc02d23, which placed one new leaf on that net; its flow report equals run
23's within 0.003 ns. ``make signoff THREADS=10 SIGNOFF_ARGS="-j 12
--record"`` on run 23e ended in SIGNOFF OPEN with the routing tool row as
the only item open::

    PASS  clocks       20 of 20 items passed, 313 s
    OPEN  routing      5 of 6 items passed, 691 s
    PASS  lvs          24 of 24 items passed, 2048 s
    PASS  drc          3 of 3 items passed, 4986 s
    SIGNOFF OPEN camden (not signed off): 27 passed; open: routing

Its clock-pin slew is 124.07 ps at the typical corner, setup +0.094 ns,
hold +0.047 ns (shift, fast), power 80.86 mW and IR drop 0.42%, and its
figures are in ``signoff.csv``. Its own checks gave run 23's results: all
pass but ``make clock-spread`` (0.457 ns on the views), and the worst
slow-corner clock-pin slews on the views are 201.6 ps at a link port
register and 262.8 ps at ``u_dly1``'s clock pin.

The figures below are run 23's sign-off and own checks against release
1.2's (run 20, which equals run 19e).

===========================================  ==================  ==================
Item                                         Release 1.2         Run 23
===========================================  ==================  ==================
Setup, func and mbist, slow                  +0.160 ns           +0.094 ns
Hold, worst over every mode, fast            +0.036 ns (func)    +0.048 ns (shift)
Clock-pin slew, typical (bar 150 ps)         123.73 ps           166.27 ps, 2 pins
Port skew, worst (bar 1.5 ns)                1.296 ns            0.952 ns
``clk_core`` spread, slow, flow's report     0.411 ns            0.456 ns
Power over the virus window                  80.13 mW            80.85 mW
IR drop, VDD and VSS                         0.40% and 0.34%     0.42% and 0.34%
Cells after synthesis                        66,421              68,112
Scan flops, flops off the chains             9,130, 123          9,365, 107
Burst latency (``bench_train_cycles``)       1,379               1,459
Power-virus run                              48,579 cycles       49,866 cycles
DRC, LVS                                     pass, pass          pass, pass
===========================================  ==================  ==================

The own checks passed on run 23 (four-state, floorplan with the new scan
item, scan shift through 16 chains of 585 to 586 flops in 1,300 cycles,
signal layers, MBIST on the final netlist with status 001 in 5,570 cycles,
views read back, IR report with no hot spot) except ``make clock-spread``,
whose 0.456 ns misses the aim of 0.3 ns as before (``signoff/pending``).

``make views`` on run 23 times the views with the kit's Liberty (revision
0.1.4), and its slow-corner read-back printed::

    note  slow func setup worst slack -0.151 ns at
          u_core/u_snap_ctl/g_channel[14].u_hole_gate/u_gate/GATE

Release 1.2's views missed by up to 0.106 ns with that revision
(``20_rebuild.rst``, section 5), so run 23 is 0.045 ns worse there. The
platform's revision 0.1.3, which the flow and the sign-off read, gives the
same path +0.094 ns.

5. Not done
===========

``make power-typical`` passed on run 23's views netlist (59.34 mW while 16
bursts train and 25.93 mW while they combine, release 1.2: 56.75 and 25.38
mW). ``make sram-power`` stopped with a timer error ("stoll") after reading
its dump, the cause was not read, and the sign-off still prices the SRAMs
with release 1.2's figures. The ``resets``
run restarts the link with no burst in progress, so the loss of packets in
the two cycles after the pin is stated but not simulated.
