..
   ===========================================================================
   07_full_pass.rst    First routed chip and whole sign-off run
   ===========================================================================

###############################################
Run 07: first routed chip and whole sign-off
###############################################

1. Setup
========

The run took the RTL of commit 5154cd2, which is unchanged since, through
the whole flow at the flow commits 1539372 and 63e3bbb: ORFS synthesis with
Booth multipliers, the project's stages to ``12_detail_route``, then
``13_finish`` and the GDS. The stages ran with 8 threads up to global
route and 12 from detailed routing on (``make route THREADS=12``,
``make gds THREADS=12``). The sign-off command then ran whole on that
database, ``signoff run signoff/camden.toml -j 12``, in every mode and at
the slow, typical and fast corners.

2. Flow results
===============

The stage figures are below. Timing is in mode ``func``, setup at the slow
corner and hold at the fast one, with the parasitics the stage has.

=================  ===========================================================
Stage              Result
=================  ===========================================================
Synthesis          66,393 cells (sign-off count), 60,580 by unit without buffers
Floorplan          Core 2,062 um, die 2,802 um, utilization 52.4% placed
Placement repair   clk_core -0.286 to +0.011 ns, hold -0.232 ns before the tree
Clock trees        clk_core +0.065, clk_link -0.053 ns (3 endpoints), hold +0.05
Global route       0 overflow, 7.16 m; clk_core -0.902 ns (116), hold -0.106 (9)
Detailed route     0 markers after 14 iterations, 5.53 m, 34 minutes
Extracted          clk_core -1.254 ns (90), hold -0.215 (46), clk_link +0.165
=================  ===========================================================

The link port tree of the clock tree stage served. Before it (run 06) the
transmit outputs missed by 0.71 ns at global route; here they met with
0.165 ns to spare after extraction. The port registers arrived between
2.07 and 2.72 ns in the flow's own report.

3. Sign-off
===========

The run took 76.5 minutes, DRC the longest part at 76 minutes. The checks
that passed are lock, design, size, bench, placement,
structure, grid, equiv, parasitics, corners, coverage, macros, exceptions,
constrained, sdc, gatesim (every bench run, the ``mbist`` run included, on
the synthesized and on the final netlist), power, mutants, ir, rtl and lvs.
The IR drop on the power-virus run was 0.45% on VDD (5.38 mV) and 0.36% on
VSS at 68 mW, against 1.6%. The failures are quoted below::

    FAIL  antenna      0 of 1 items passed
          fail nets: 60 nets break an antenna rule: clk_link_in on Metal3 at
          u_link_port_clock_mux/A0 (ratio 700.64, at most 200.00), ...
    FAIL  crossings    13 of 14 items passed
          fail synchroniser/u_core/u_jtag_tap/mbist_enable_q: matches no
          crossing that an earlier entry has not taken
    FAIL  electrical   1 of 37 items passed
          fail slew/func/slow_1p08V_125C: 109 pins over; worst
          u_core/u_snap0/u_macro/A_BM[15] 1.824 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 46 pins over; worst
          .../g_lane[5].g_align.u_lane/product_ii[15]$_DFF_P_/Q 437.9 fF
          fail fanout/func/slow_1p08V_125C: 10 pins over; worst
          clkbuf_0_tck_in_regs/X 16 (at most 8)
    FAIL  slack        64 of 78 items passed
          fail setup/func/slow_1p08V_125C: -1.6847 ns, ... g_lane[1] ...
          product_iq[21]; 147 of 20088 endpoints miss, by 58 ns in all
          fail hold/func/fast_1p32V_m40C: -0.18315 ns, write_instant[0] to
          u_snap2/u_macro/A_BM[63]; 15 of 10892 endpoints miss
          fail hold/shift/slow_1p08V_125C: -2.0739 ns, read_gray[1] to
          gen_sync[1].u_read_to_write/stage1; 495 of 18603 endpoints miss
          fail hold/capture/slow_1p08V_125C: -2.074 ns; 32 of 9472 miss
    FAIL  clocks       16 of 26 items passed
          fail port_skew/func/slow_1p08V_125C/clk_link: 0.74838 ns (at most
          0.74403), pad_data[15] at 1.904, mean 2.653
          fail slew/func/typ_1p20V_25C: 582.77 ps (at most 150); 305 of 9256
          pins over
          fail port_skew/shift/slow_1p08V_125C/tck: 2.5995 ns (at most 1.5),
          u_jtag_tap/data_shift[0] at 1.249, mean 3.848
    FAIL  routing      5 of 6 items passed
          fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at
          2050.000 105.000 um, ...

    FAIL  drc          3 of 10 items passed, 4583 s
          fail rule/AFil.c1: 4 of 'Min. Activ:filler space to Activ is
          0.42 um' at (44.90, 46.78) in camden ...
          fail rule/GFil.g: 1 of 'Min. global GatPoly density [%]: 15.00.'
          fail rule/M2.j: 1 of 'Min. global Metal2 density [%]: 35.00.'
          fail rule/M2Fil.h: 23 of 'Min. Metal2 and Metal2:filler coverage
          ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
          fail rule/M3Fil.h: 8 ...; rule/M4Fil.h: 1 ...; rule/M5Fil.h: 15 ...
    FAIL  record
          error run: runs/signoff.csv has no row for camden: run once with
          --record, and commit it

The density report gave GatPoly 12.69% and Metal2 25.77% of the die, with
Activ at 38.65% and Metal1, Metal3, Metal4 and Metal5 at 35.05%, 42.21%,
44.63% and 41.16%. The router's own check found no marker.

4. Diagnosis
============

**Antennas.** Global route ended with no antenna violation, but the routed
wires broke the rule on 60 nets. The detailed routing stage now checks the
antennas after routing, takes the fill out, adds diodes and routes the
changed nets again, for up to three rounds.

**Crossings.** The MBIST enable is held by case analysis in every mode, so
the timer sees no crossing from it and its entry matched nothing. The
entry is removed, and the synchronizer is exercised by the ``mbist`` run.

**Electrical.** Fanout repair used ``sg13g2_buf_1``, and one such buffer
drove six SRAM mask pins of ``u_snap0`` and ``u_snap1`` over 900 um. The
clock tree used buf_2 and buf_4, and gated branches reached their
registers with up to 583 ps of slew at the typical corner. Trees of up to
16 sinks were rooted in one buffer. The repair stages now never use
buf_1, the tree uses buf_8 and buf_16 alone, and a clock buffer with more
than 8 loads gets a twin beside it.

**Test-mode hold.** In shift and capture ``tck`` runs the core, link and
TAP trees, which were built for different clocks and never balanced
against each other. Scan data paths between branches were never timed,
because the ``func`` constraints cut hold at every ``SCD`` pin. A new
stage, ``10_test_hold``, repairs hold after the trees in a flow-only mode
``scan``, which is test mode with ``scan_en`` free, so that shift and
capture paths are repaired together.

**Setup.** The worst paths are the 16 by 8 products of training lane 1,
whose last gates drive long wires (a 1.16 ns ``xnor2_1`` and a 0.55 ns wire
buffer at global route). They remain open.

**Port skew.** The link port leaves were padded by stage count, and a
padding stage beside the mux is faster than a stage with its wire. The
leaves are now measured after the tree and an early leaf gets another
buf_16, up to three rounds. In shift mode the rx and tx ports reach chain
heads and tails on the core tree, at 3.8 ns, while the TAP registers are at
1.25 ns. That needs the chains to start and end on the link port
registers, which has not been done.

**Top layer.** The 48 signal nets that the check names end on the bond
pads, whose TopMetal2 terminals are the chip's ports. No routed signal
wire or via lies above Metal5: the project's own check
(``make check-layers``) reads the routed DEF and finds 1,860,967 segments
and vias on Metal1 to Metal5 and none above.

**Fill.** The fill of 2 um squares on a 3 um step could not reach 35% of
Metal2 between the routes, nor 25% of the windows over dense routing or
over the SRAM rows, where Metal5 was not filled at all. There was no
GatPoly fill, and the Activ fill came within 0.42 um of the seal ring's
Activ at its corners. The GDS step now fills metal in two passes (larger
squares, then 1 um squares in what they leave, with 3 um squares on
Metal2), fills Metal5 over the SRAMs, crosses each Activ fill square with
a GatPoly strip as the kit's fill pattern does, and keeps the Activ and
GatPoly fill 1.1 um from every drawn Activ, GatPoly, Cont, implant and
well shape, the seal ring's included.

5. Not checked
==============

The hand-off views were not written from this database. The run was not
recorded in ``runs/signoff.csv``, so its ``record`` check failed.
