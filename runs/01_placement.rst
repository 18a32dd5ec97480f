..
   ===========================================================================
   01_placement.rst    First synthesis and placement of the full design
   ===========================================================================

###############################
Run 01: first full placement
###############################

1. Setup
========

The run took the full RTL with ``LANES`` = 8 at commit b2b3f91 through ORFS
synthesis and the project's stages to ``8_place`` (``make place`` with 8
threads, 4 minutes). Timing was read at the slow corner for setup and at
the fast corner for hold, in mode ``func``, with scan flops, 5% derates,
the locked uncertainties, ideal clocks and placement parasitics.

2. Cell count by unit
=====================

The first synthesis gave the counts below, without the ABC buffers and
before scan.

=================  =======  ==========
Unit               Cells    Area (um2)
=================  =======  ==========
``lane_seq``       37,252   449,042
``weight_bank``     6,930   143,532
``combiner``        2,727    42,348
``burst_det``       2,710    38,904
``snap_ctl``        2,671    55,450
``d8psk_det``       2,430    31,445
``link_tx``         1,901    42,927
``link_rx``         1,827    42,194
``mbist``           1,236    18,930
``cfg_regs``          864    13,800
``pkt_build``         863    18,046
SRAM wrappers         488    22,295
``delay_ctl``         481     5,721
``jtag_tap``          287     5,507
``pkt_parse``         278     5,646
top glue               82     1,007
Total              63,027   936,795
=================  =======  ==========

``lane_seq`` holds the lane array. The kit's signed 16x8 multiplier is about
590 cells and its 8x8 about 290, so a training lane is about 3,500 cells and
an alignment lane about 1,700, against the plan's 2,100 and 1,300. At 7 lanes
alignment takes 15 passes and a burst 1,516 cycles, over the 1,500 that the
specification allows, so ``LANES`` stays at 8 and the size estimate of the
design is corrected to about 63,000 cells. That is within the locked ceiling
of 66,000.

3. Results
==========

The placed design has a core of 2,057 um and a die of 2,797 um, at 52.6%
utilization. The placed timing is given below.

=========  ======  =====  =========  ===========  =======
Clock      Corner  Check  WNS (ns)   TNS (ns)     Failing
=========  ======  =====  =========  ===========  =======
clk_core   slow    setup  -5.730     -3,770.571   1,965
clk_core   fast    hold   -0.201     -21.118      177
clk_link   slow    setup  1.322      0            0
clk_link   fast    hold   0.145      0            0
tck        slow    setup  2.771      0            0
tck        fast    hold   0.069      0            0
=========  ======  =====  =========  ===========  =======

The worst paths, grouped by their start:

::

    -5.730  u_weight_bank/read_channel  -> u_combiner/oldest_look      (16:1 read mux, then age arithmetic)
    -4.720  u_lane_seq/state            -> u_array/.../product_iq      (686 endpoints, decode through 16x8 multipliers)
    -4.559  u_burst_det/slot            -> u_cordic/second_y           (two CORDIC steps behind slot muxes)
    -3.385  u_lane_seq/symbol           -> u_array/.../operand
    -3.221  u_snap_ctl/write_channel    -> u_lane_seq/fetch_left       (write decision, grant and fetch in one cycle)
    -2.460  u_burst_det/det_valid       -> u_snap_ctl/offset           (569 endpoints, undecoded detection)
    -0.908  u_link_rx/u_fifo/read_pointer -> u_pkt_parse/ev_error_code

Hold misses are all at SRAM input pins, before the clock tree.

4. Diagnosis and fix
====================

Every large miss is control or select logic that fans out across the
placed unit and then runs through arithmetic in the same cycle. The placed
wires added about 6 ns to the weight-bank path, which had 0.55 ns of slack
with ideal wires. The fixes are in the RTL: the weight-bank read is
registered and the combiner's look arithmetic spread over more cycles, each
lane registers its own inputs and controls, the CORDIC becomes a pipeline,
the detection is registered in ``snap_ctl`` before it is decoded, the
snapshot grant comes from a flop, and the parser registers the FIFO word.
