..
   ===========================================================================
   08_second_pass.rst    Test-mode hold, antennas and the routed-chip ECO
   ===========================================================================

###########################################################
Run 08: test-mode hold, antennas and the routed-chip ECO
###########################################################

1. Setup
========

The run rebuilt the chip from placement with the changes that run 07's
sign-off called for (flow of commit 41263e8), on the frozen RTL of commit
5154cd2 and the synthesis and floorplan of run 07, whose inputs did not
change. The stages ran with 8 threads to detailed routing (87 minutes from
placement) and 12 from the extraction on (23 minutes to the GDS). The
sign-off command then ran whole on it, ``signoff run signoff/camden.toml
-j 12 --record``, in every mode and at every corner.

2. Flow results
===============

The stage figures are below, in mode ``func`` unless stated, with the
parasitics the stage has.

=================  ============================================================
Stage              Result
=================  ============================================================
Placement repair   clk_core -0.286 to +0.234 ns, utilization 52.5%
Clock trees        clk_core +0.001, clk_link +0.023 ns, hold met; 10 buffers split
Link port leaves   2.161 to 2.791 ns before padding, 2.378 to 2.767 after 3 rounds
Test-mode hold     4,512 endpoints in mode scan, 4,886 delay cells, then +0.149 ns
Global route       0 overflow; clk_core -1.042 ns (119), hold -0.171 (7)
Detailed route     0 markers; antennas 47, 5, then 0 nets over three rounds
ECO, extracted     -1.998 to -1.029 ns by resizing, hold met with 26 buffers
ECO routing        2,779 nets routed again, 0 markers; antennas 15, then 0
Extracted          clk_core -1.860 ns (37), hold +0.049, clk_link +0.237
=================  ============================================================

3. Sign-off
===========

The checks that passed in run 07 pass again. Crossings and antennas now
pass, and hold in ``func`` and ``mbist`` is met at every corner, as is hold
in ``capture``. The IR drop is 0.45% on VDD and 0.36% on VSS at 68.6 mW.
The remaining failures are quoted below::

    OPEN  slack        73 of 78 items passed
          fail setup/func/slow_1p08V_125C: -2.3107 ns, g_lane[1] ...
          sample[12]$_DFFE_PP_/Q to product_ii[11]$_DFF_P_/D; 67 of 20090
          endpoints miss, by 31.88 ns in all
          fail hold/shift/slow_1p08V_125C: -0.55829 ns, rx_data[10] to
          u_combiner/freeze_instant[6]$_DFFE_PN0N_/SCD; 43 of 18603 miss
          fail hold/shift/fast_1p32V_m40C: -0.37011 ns; 97 of 18603 miss
    OPEN  clocks       18 of 26 items passed
          fail slew/func/typ_1p20V_25C: 529.87 ps (at most 150), g_lane[3]
          ... product_iq[21]$_DFF_P_/CLK; 329 of 9256 pins over
          fail port_skew/shift/slow_1p08V_125C/tck: 2.701 ns (at most 1.5),
          u_jtag_tap/data_shift[8] at 1.13, mean 3.831
    FAIL  electrical   17 of 38 items passed
          fail slew/func/slow_1p08V_125C: 33 pins over; worst g_lane[1]
          ... _6421_/A 3.654 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 49 pins over; worst
          g_lane[3] ... _7269_/Y 400.2 fF (at most 300)
          fail slew/func/fast_1p32V_m40C: 1 pins over; worst
          u_dly0/u_macro/A_BIST_CLK 0.3937 ns (at most 0.38)
    OPEN  drc          3 of 6 items passed, 4524 s
          fail rule/M2.j: 1 of 'Min. global Metal2 density [%]: 35.00.'
          fail rule/M2Fil.h: 8 of 'Min. Metal2 and Metal2:filler coverage
          ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
          fail rule/M3Fil.h: 3 of ... Metal3 ...
    OPEN  routing      5 of 6 items passed
          fail top_layer: 48 nets above Metal5 (the bond-pad ports)

The antenna, electrical and record checks also named pending rows under
which nothing failed any more (antennas, fanout and the unrecorded run),
and those rows are removed. The run took 75.6 minutes, DRC the longest
part, and wrote its figures to ``runs/signoff.csv``. The density report
gave GatPoly 16.02%, Metal1 41.35% and Metal2 34.37% of the die.

4. Before and after
===================

The sign-off figures of the two runs compare as follows.

===========================================  ======================  ======================
Item                                         Run 07                  Run 08
===========================================  ======================  ======================
Setup, func, slow                            -1.685 ns, 147 ends     -2.311 ns, 67 ends
Setup TNS, func, slow                        -58.0 ns                -31.9 ns
Hold, func, fast                             -0.183 ns, 15 ends      met
Hold, shift, slow                            -2.074 ns, 495 ends     -0.558 ns, 43 ends
Hold, capture, slow                          -2.074 ns, 32 ends      met
Antenna                                      60 nets                 0
Clock-pin slew, typical                      305 pins, 583 ps        329 pins, 530 ps
Port skew, clk_link                          0.748 ns (bar 0.744)    met
Port skew, tck in shift                      2.600 ns (bar 1.5)      2.701 ns
Fanout over 8                                10 pins                 0
Slew, slow corner                            109 pins, 1.824 ns      33 pins, 3.654 ns
Capacitance, slow corner                     46 pins, 437.9 fF       49 pins, 400.2 fF
DRC                                          7 fill and density      3 rules, Metal2 density
===========================================  ======================  ======================

5. Diagnosis
============

**Setup.** The worst paths are still the 16 by 8 products of training lane
1, now from its sample register (-2.31 ns). The ECO recovers about 1 ns by
resizing, but its rebuffering fails on these nets (RSZ-0075), and the
rerouted nets came out slower than the ECO's estimate (-1.03 ns estimated,
-1.86 ns extracted after routing). The 4,886 test-mode delay cells added to
the congestion around the lanes before global route.

**Clock-pin slew.** The slow clock edges are not a matter of buffer
strength. A leaf buf_16 of the core tree stands at the top edge of the
lower snapshot row (y = 1,126 um) and drives registers 350 to 540 um below
it, across the SRAMs, and a leaf of a weight-bank gate drives registers
across the upper snapshot row. The tree was built without regard to the
macros, and legalization moved buffers that fell on an SRAM to its edge.
The next run builds the tree with ``-obstruction_aware``.

**Test-mode port skew.** In shift mode the rx and tx ports reach chain
heads and tails on the core tree, near 3.8 ns, and the TAP registers are
at 1.1 ns. Starting and ending each chain on the link port registers would
bring the ports to the port tree.

**Fill.** Three passes lifted Metal2 from 25.77% to 34.37% of the die and
GatPoly from 12.69% to 16.02%, but Metal2 is still 0.63 points short and
eight Metal2 and three Metal3 windows over the lane channel stay under
25%. A fourth Metal2 pass on a grid shifted by half a step gave 34.78% on
this layout (the kit's density deck, run by hand). The fill step now adds
passes on grids shifted by a quarter and three quarters of a step, and
three passes on Metal3 (commit a0943f7). On this layout that fill gives
Metal2 35.05%, Metal3 50.48% and GatPoly 16.02%, and leaves three Metal2
windows under 25%, by the same deck run by hand; the sign-off command has
not yet run on it.

**Electrical.** The remaining slew and capacitance misses are lane nets
behind gates that the ECO could not buffer, and one SRAM BIST clock pin at
the fast corner (0.394 ns against 0.38).

6. Not checked
==============

The hand-off views were written from this database with ``make views``
(3.5 minutes) and read by nothing further.
