..
   ===========================================================================
   runs.rst    Camden-MRC run table
   ===========================================================================

################
Camden-MRC runs
################

Every run below is at the full design size with ``LANES`` = 8, in mode
``func``, at the slow corner for setup and the fast corner for hold, with
ideal clocks up to the ``repair`` stage. Runs that decided something have a
record of their own, and run 05, the first mutant run, is recorded in
``05_mutants.rst``. Run 07 is the first routed chip, and its figures are the
sign-off command's, in every mode and corner.

===  =======  =============  ========  ========  =========  ========  =======  ======  =======================
Run  Commit   Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Cells   Record
===  =======  =============  ========  ========  =========  ========  =======  ======  =======================
01   b2b3f91  8_place        -5.730    -3,770.6  -0.201     not run   not run  63,027  01_placement.rst
02   9421938  8_place        -3.891    -1,119.1  -0.203     not run   not run  64,552  none
03   7dc493d  9_repair       -0.174    -0.590    -0.202     not run   not run  65,040  none
04   e292dbb  9_repair       -0.064    -0.340    -0.208     not run   not run  65,019  04_placement.rst
06   e292dbb  11_groute      -2.499    -66.1     -0.127     0         not run  65,019  06_cts_global_route.rst
07   63e3bbb  sign-off       -1.685    -58.0     -2.074     0         7 rules  66,393  07_full_pass.rst
08   41263e8  sign-off       -2.311    -31.9     -0.558     0         3 rules  66,393  08_second_pass.rst
09   f2a3ce2  14_gds         +0.298    0.0       +0.044     0         0 marks  66,393  10_closure.rst
10   f2a3ce2  sign-off       -0.535    -3.24     -0.282     0         clean    66,393  10_closure.rst
11   8f0a4e9  sign-off       -0.467    -0.873    -0.062     0         clean    66,393  11_clean_rebuild.rst
12   9c66928  sign-off       +0.198    0.0       -0.015     0         clean    66,393  11_clean_rebuild.rst
13   2b7c814  sign-off       +0.052    0.0       +0.045     0         clean    66,393  13_band_tree.rst
14   d6fac15  sign-off       +0.290    0.0       +0.052     0         clean    66,393  14_gate_copies.rst
15   9bd4a1b  sign-off       +0.330    0.0       +0.052     0         clean    66,393  15_antenna_split.rst
16   bfc5e25  sign-off       +0.330    0.0       +0.052     0         clean    66,393  16_release.rst
17   975d703  sign-off       +0.212    0.0       +0.042     0         clean    66,393  17_clock_power.rst
18   7020247  sign-off       +0.215    0.0       +0.041     0         clean    66,393  18_release.rst
19   272a260  sign-off       +0.160    0.0       +0.037     0         not run  66,421  19_release.rst
19e  c6104df  sign-off       +0.160    0.0       +0.036     0         clean    66,421  19_release.rst
20   25487b3  sign-off       +0.160    0.0       +0.036     0         clean    66,421  20_rebuild.rst
21   71d0884  sign-off       +0.117    0.0       -0.040     0         clean    66,421  21_eco.rst
22   7e34247  12_route       +0.277    0.0       -0.198     not run   not run  ..      23_fixes.rst
23   5dbe51e  sign-off       +0.094    0.0       +0.048     0         clean    68,112  23_fixes.rst
23e  cc02d23  sign-off       +0.094    0.0       +0.047     0         clean    68,112  23_fixes.rst
24   6cb49ae  5_pdn          not run   not run   not run    not run   not run  ..      24_fine_timing_area.rst
25   f70005d  8_place        -1.489    -30.0     -0.204     not run   not run  ..      25_latency.rst
26   d43aa4c  sign-off       +0.389    0.0       +0.040     0         M2Fil.h  71,837  26_layout.rst
===  =======  =============  ========  ========  =========  ========  =======  ======  =======================

Run 02 carried the weight-bank, combiner, parser and lane fixes, and run 03
the detector and snapshot fixes as well. Run 03's worst path ran from the
snapshot queue count through the take-up in ``lane_seq`` back into the
snapshot write decision (-3.45 ns before repair), which run 04 removed.
Run 06 built the clock trees and routed globally on run 04's database, and
its timing is with propagated clocks and global-route parasitics. Runs 01
and 02 stopped before the ``repair`` stage. Cell area with scan at
run 04 is 1,218,344 um2 in a core of 4,327,979 um2.

A clean CI run at commit 2b6db30 derived a core of 2,084 um from the latest
synthesis, and one TopMetal2 strap that ended on the core edge came 4.78 um
from the inner ring, so the floorplan check failed. The rings have since sat
12 um off the core (commit 5955db9), and the check then finds no fault
for either outline.

The hold figures of runs 07 and 08 are the worst over every mode, in shift
mode at the slow corner; in mode ``func`` run 07's hold was -0.183 ns at
the fast corner and run 08's was met. Their DRC columns count the rules
that failed, all of them fill and density rules, and the router reported
no marker in either. The sign-off command writes the figures of the
run recorded last to ``signoff.csv``.

Run 09 was stopped before sign-off, because its clock tree had a loop that
left 512 register pins without a clock; its figures are the flow's own on
the extracted chip and leave those registers out. Run 10 used the flow of
commit f2a3ce2 with the loop-free balancing of the commit that followed
it. Its DRC column is the sign-off command's, which found no rule broken,
and its hold figure is in shift mode at the fast corner.

Run 11 is the first ``make signoff`` from a clean checkout with an empty
build folder. Its routed stages ran on the flow of commit 8f0a4e9, and the
stages before them on two earlier commits that differ from it only in
later stages (``11_clean_rebuild.rst``). Its hold figure is in mode
``mbist`` at the fast corner; shift and capture are met. Its figures are in
``signoff.csv``. Run 12 is run 11's grid with the repair
bar at global placement, routed in a scratch folder and judged by the whole
command from a copy of the configuration without ``--record``; its hold
figure is in shift mode at the fast corner.

Run 13 is a clean rebuild whose stages up to the functional ECO ran at
commit 45e6e94 and whose test-mode ECO and later stages ran again at
2b7c814, which changed only the test-mode ECO script. It is the first run
whose sign-off verdict is SIGNOFF OPEN, with setup and hold met in every
mode and corner.

Run 14 is a clean rebuild of commit d6fac15 in one pass. Its sign-off
verdict is SIGNOFF FAIL on one antenna net, with clock-pin slew and
capacitance met, so its figures are not in ``signoff.csv``.

Run 15 is a clean rebuild at 12 threads whose stages up to the detailed
route ran at commit 55c697a, and whose ECOs and later stages ran again at
9bd4a1b, which changed only the antenna repair procedures. It is the first
run whose sign-off verdict is SIGNOFF OPEN with the routing tool row as the
only open item. Its hold figure is in shift mode at the fast corner, and
its figures are in ``signoff.csv``.

Run 16 is a clean rebuild of commit bfc5e25 in one pass at 12 threads, and
it is release 1.0. Every stage and sign-off figure equals run 15's. Its
sign-off verdict is SIGNOFF OPEN with the routing tool row as the only open
item, and its release bars fail on that row alone. Its hold figure is in
shift mode at the fast corner, and its figures are in ``signoff.csv``.

Run 17 is a clean rebuild of commit 975d703, which sizes the clock trees by
level, signed off at commit 2d1e5c9, which counts the SRAM power by enable
state. Its clock network draws half of run 16's, and its sign-off verdict
is SIGNOFF FAIL on two capacitance pins at the slow corner, with the
routing tool row open. Its hold figure is in shift mode at the fast corner,
and its figures were not committed to ``signoff.csv``.

Run 18 is a clean rebuild of commit 7020247 in one pass at 12 threads,
which adds the test-mode ECO's capacitance buffering to run 17's flow, and
it is release 1.1. Its sign-off verdict is SIGNOFF OPEN with the routing
tool row as the only open item, and its release bars fail on that row
alone. Its hold figure is in shift mode at the fast corner, and its figures
are in ``signoff.csv``.

Run 19 is a clean rebuild of commit 272a260 in one pass at 12 threads,
with the lane array's clock gate in the RTL and the tree balanced against
the gated trees. Its sign-off was stopped after the clock check failed on
four clock pins, so its row gives the flow's final figures, and DRC did not
finish. Run 19e took run 19's routed database through the ECO stages of
commit c6104df, which give such pins a leaf of their own, and it is release
1.2. Its sign-off verdict is SIGNOFF OPEN with the routing tool row as the
only open item, its hold figure is in func at the fast corner, and its
figures are in ``signoff.csv``.

Run 20 is a clean rebuild of commit 25487b3, whose flow is release 1.2's,
in one pass at 12 threads. Its chip and every sign-off figure equal run
19e's, its sign-off verdict is SIGNOFF OPEN with the routing tool row as
the only open item, and its ``--record`` wrote ``signoff.csv`` unchanged.

Run 21 is the timing ECO of ``eco/`` on release 1.2's chip, rebuilt from a
clean checkout of adbe2ea, with the ECO's stages of commit 71d0884. Its
figures are the sign-off command's with ``signoff/camden_eco.toml`` and
the kit's Liberty. The verdict is SIGNOFF FAIL on hold in shift and
capture at the fast corner, with the routing tool row open, so its figures
are not in ``signoff.csv``.

Run 22 built the snapshot, restart and scan mends alone from the working
tree over commit 7e34247 and was stopped in the detailed route when the
fine timing landed, so its figures are those of the ``repair`` stage. Run
23 is the first layout of all four mends, built in one pass from a clean
checkout. Its sign-off failed the clock-pin slew at two pins, and run 23e
took its routed database through the ECO stages of commit cc02d23 and
signed off OPEN on the routing tool row alone (figures in
``signoff.csv``).

Run 24 built commit 6cb49ae, whose fine timing is folded into the power and
alignment passes, from a clean checkout. Global placement stopped before it
placed a cell, because the lanes had grown past the fences that the fixed
outline holds, and the RTL returned to commit cb5634b.

Run 25 placed commit f70005d, whose shorter steps bring the burst latency
at PASSES 4 under 1,500 cycles, to check its utilization (0.549) and its
timing before repair. It was not routed.
