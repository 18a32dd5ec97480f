..
   ===========================================================================
   04_placement.rst    Placement after the RTL timing fixes
   ===========================================================================

##################################
Run 04: placement with timing met
##################################

1. Setup
========

The run took commit e292dbb through ``make place`` and ``make repair`` with
8 threads (6.6 minutes). The ``repair`` stage runs ``repair_timing`` on the
placed database and legalizes again. Timing was read in mode ``func`` at the
slow corner for setup and the fast corner for hold, with scan flops, clock
gates, 5% derates, the locked uncertainties, ideal clocks and placement
parasitics.

2. Cause and fix
================

Run 01 missed by 5.73 ns. The misses were select and control logic that
fanned out over a placed unit and then ran through arithmetic in the same
cycle. Between runs 01 and 04 the RTL was changed unit by unit: registered
weight-bank read and a longer combiner look pipeline, lane inputs and
controls registered in every lane with the rounding merged into the weight
write-back, a five-stage CORDIC, detections registered before they are
decoded, snapshot grants from flops, the parser's FIFO word registered, and
the snapshot write no longer waiting on a take-up in the same cycle. Every
change kept the soft bits of all eight bench runs unchanged.

3. Results
==========

The run records below compare the first placement with this one.

==========================  ===========  ===========
Figure                      Run 01       Run 04
==========================  ===========  ===========
Cells after synthesis       63,027       65,019
Core side (um)              2,057        2,082
Die side (um)               2,797        2,822
Utilization                 0.526        0.526
clk_core WNS, placed (ns)   -5.730       -2.550
clk_core TNS, placed (ns)   -3,770.6     -380.4
clk_core WNS, repaired      -2.36        -0.064
clk_core TNS, repaired      -441         -0.340
clk_core failing, repaired  867          10
clk_link WNS (ns)           1.322        1.168
tck WNS (ns)                2.771        3.147
Hold WNS, fast (ns)         -0.201       -0.208
==========================  ===========  ===========

The worst remaining endpoints are the products of the training lanes, which
end 0.06 ns short::

    u_array/g_lane[0].g_train.u_lane/product_iq[22]/D   7.47  7.53  -0.06 (VIOLATED)
    u_array/g_lane[1].g_train.u_lane/product_qq[21]/D   7.40  7.47  -0.06 (VIOLATED)
    u_array/g_lane[3].g_train.u_lane/product_qq[22]/D   7.49  7.55  -0.06 (VIOLATED)

The SRAM read path has 0.433 ns left. The clock-to-output of the macro is
6.79 ns, and two wire buffers lead to the read register::

    u_snap0/u_macro/A_CLK -> A_DOUT[8]     6.790
    wire11410/X (sg13g2_buf_4)             6.989
    wire11409/X (sg13g2_buf_4)             7.222
    u_snap0/dout[8]$_DFF_P_/D              7.236   slack 0.433

The weight write-back of the NLMS loop, from the registered products through
the sum, rounding and saturation into the weight register, has 0.654 ns::

    g_lane[0].g_train.u_lane/product_ii[4]/Q      0.587
    ... 31 gates of the adder and the clamp
    g_lane[0].g_train.u_lane/g_train.weight_i[12]/D  6.990   slack 0.654

Hold misses of up to 0.21 ns are all at SRAM input pins and are left to the
clock-tree stage. The floorplan check passed every item: utilization 0.526,
the macro rows, orientations, halos and blockages, the 72 pads by side, 16
chains of 570 to 571 flops with 9,132 stitched scan flops, no TopMetal2
spacing fault among 149 lines, and the placed density of each band between
the macro rows below the bar of 0.80::

    ok    south band 357 um high, placed density 0.34
    ok    lane band 655 um high, placed density 0.47
    ok    north band 300 um high, placed density 0.34

4. Not checked
==============

No clock tree, routing, parasitic extraction or sign-off timing was run on
this database.
