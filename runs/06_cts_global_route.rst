..
   ===========================================================================
   06_cts_global_route.rst    First clock trees and global route
   ===========================================================================

######################################
Run 06: clock trees and global route
######################################

1. Setup
========

The stages ``10_cts`` and ``11_global_route`` ran on the repaired placement
of run 04 (commit e292dbb) with 8 threads, in 152 s and 1,013 s. The stage
scripts were run directly on copies of that database. Timing uses
placement parasitics after the tree and global-route parasitics after
routing, in mode ``func``. Detailed routing, fill and GDS were not run.

2. Results
==========

The tree keeps clusters of at most 8, hangs each SRAM on a register-tree
net so that it is clocked ahead of the registers, and buffers ``scan_en``
(9,366 loads) and ``test_mode``, which placement repair had skipped because
case analysis holds them. The figures per clock are below.

=========  ====================  ===================  ==========================
Clock      Mean insertion (ns)   Spread (ns)          Setup WNS / TNS after tree
=========  ====================  ===================  ==========================
clk_core   3.915 slow, 1.702     1.146 slow, 0.571    -0.520 / -2.35 (14)
clk_link   2.970 slow, 1.300     0.541 slow, 0.187    -0.758 / -6.16 (13)
tck        2.251 slow, 1.188     falling-edge flops   +1.428
=========  ====================  ===================  ==========================

Hold after the tree repair was +0.049 ns on ``clk_core``. Seven SRAMs are
clocked 0.09 to 0.20 ns ahead of the register mean at the slow corner, and
``u_dly0`` 0.034 ns behind. The link port registers arrive at 2.649 ns at
the slow corner, 0.15 ns over the 2.5 ns budget, within 0.034 ns of their
mean.

Global routing ended with no overflow, with Metal2 33% and Metal3 31% used
and 7.45 m of wire::

    Total          3921720        812602           20.72%             0 /  0 /  0

Antenna repair left no violations after three rounds, with 520 diodes and
333 jumpers added to the 2,464 diodes placed at the SRAM pins. With
global-route parasitics the timing was clk_core -6.25 ns setup and -0.62 ns
hold before repair, and -2.499 ns (TNS -66.1, 129 endpoints) and -0.127 ns
hold after it. clk_link ended at -0.705 ns, on the transmit outputs, and
tck at +0.956 ns.

3. Diagnosis
============

The worst ``clk_core`` paths are the lane multipliers, about 7.5 ns of logic
behind chains of small fanout buffers, and paths launched from gated
branches of the tree, which arrive up to 1.15 ns apart because gated and
free branches are not balanced. The link outputs lose about 1.3 ns to a
slow edge into the 30 mA pads, of which two buf_8 stages per pad net
recovered 0.55 ns. Detailed routing waits until these are closed: the next
steps are balancing the gated branches, a pipeline stage or larger drivers
in front of the lane multipliers, and a stronger root for the link tree.
