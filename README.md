# Camden-MRC

Camden-MRC is a four-antenna VDL Mode 2 diversity combiner for aeronautical
VHF ground stations, on IHP SG13G2 at 120.96 MHz. It takes channelized
baseband of 16 channels from four antenna receivers over one host link,
detects each burst's synchronization sequence, aligns the antennas in delay,
trains four combining weights by normalized LMS, combines the live burst and
returns three soft bits per symbol per channel. The chip is one flat level,
`camden`, with a 72-pad ring, eight kit SRAMs, full scan, memory BIST and a
JTAG TAP.

![Routed chip, run 19e, release 1.2](runs/19_layout.png)

The picture is the routed chip of run 19e, release 1.2: pads in grey, SRAMs
in yellow, cells in blue and flops in red, with the TopMetal grid over
them. The eight lanes stand in one row across the middle of the lane
channel.

## Status

**Release 1.2 (commit 8f86175) is the current release.** Its chip is run 19e.
Run 19 built commit 272a260 from a clean checkout with an empty build
folder, in one pass at 12 threads, and its sign-off failed the clock-pin
slew at four pins. Run 19e took run 19's routed database through the ECO
stages of commit c6104df, the only stages whose inputs changed, which give
such pins a leaf of their own (`runs/19_release.rst`). Run 20 then built
the release's flow in one pass from a clean checkout of commit 25487b3,
which differs from 8f86175 only in documents, and ran `make signoff` and
the release bars on it. Its chip is run 19e's cell for cell and wire for
wire, apart from 22 net names, and every sign-off figure is the same
(`runs/20_rebuild.rst`). Against release 1.1, release 1.2 gates the lane
array's clock while the lanes are idle, the one RTL change since the
freeze, and it balances the clock tree against the gated
trees, moves tree buffers clear of the SRAM corners and prices every SRAM
in full in the sign-off's power. `make signoff`'s sign-off command ran
on run 19e with `--record` (figures in `runs/signoff.csv`), and the
verdict is SIGNOFF OPEN. The one open item is the routing row that the
command gets wrong for a padded chip, listed in `signoff/pending` with a
reason that starts with 'tool:', and `make check-layers` stands in for it.
The release bars allow nothing open, so `signoff run signoff/camden.toml
--release` ends in SIGNOFF FAIL on that row alone (28 checks passed, and the record check found all 31 main figures within 2% of `runs/signoff.csv`). The design is
therefore not signed off. The table of targets further down gives release
1.2's figures.

**Release 1.3 is not made yet.** A timing ECO on release 1.2's routed
chip (`eco/`, `make timing-eco`, `signoff/camden_eco.toml`, which reads
the kit's installed Liberty, revision 0.1.4) ran as run 21
(`runs/21_eco.rst`, ECO stages of commit 71d0884). On its chip the
snapshot queue enables that missed setup by 0.106 ns with the kit's
revision have +0.395 ns, the worst setup is +0.117 ns, no clock pin is
over 150 ps at the slow corner (144.2 ps) and no clock net has a register
across an SRAM. Its sign-off ended in SIGNOFF FAIL: hold in shift and
capture misses by 0.040 ns at one link FIFO path, which the functional
setup repair, run after the test-mode hold repair, sped up, and the
`clk_core` spread grew to 0.433 ns. A last test-mode hold stage and a
queue-gate leaf that does not delay its registers are the fixes that
remain. Release 1.2 stays the current release.

Signed off by the command on run 19e: function, equivalence, crossings,
gate-level simulation (the MBIST run through the TAP included), setup and
hold in every mode at every corner, port skew, clock-pin slew, slew and
capacitance, antennas, DRC with fill and density, LVS, the power grid and
IR drop over the power-virus window. Every own check passes on run 19e, the IR
hot-spot report included, except `make clock-spread`, which holds the
`clk_core` spread to its aim of 0.3 ns and reads 0.415 ns (open items).

The table compares release 1.2 with release 1.1. Both count the SRAM
power by enable state over the virus window.

| Figure | Release 1.1 (run 18) | Release 1.2 (run 19e) |
|---|---|---|
| Setup, func and mbist, slow | +0.215 ns | +0.160 ns |
| Hold, worst, fast | +0.041 ns (shift) | +0.036 ns (func) |
| Clock-pin slew, typical (bar 150 ps) | 137.91 ps | 123.73 ps |
| Port skew, `clk_link` and `tck` (bars 0.744 and 1.5 ns) | 0.259 and 0.693 ns | 0.450 and 1.296 ns |
| `clk_core` spread, slow, flow's report and views | 0.718 and 0.727 ns | 0.411 and 0.415 ns |
| Clock nets with a register across an SRAM | 28 | 9 |
| Power over the virus window | 77.86 mW | 80.13 mW (79.37 mW at release 1.1's SRAM price) |
| IR drop, VDD and VSS | 0.39% and 0.32% | 0.40% and 0.34% |
| Clock network, real-time training and combining | 14.48 and 13.96 mW | 15.23 and 11.32 mW |
| Chip, real-time training and combining | 56.78 and 35.95 mW | 56.75 and 25.38 mW |

**RTL freeze.** The RTL was frozen at commit 5154cd2. One change has been
made since, at commit 89d3734: a clock gate at the root of the lane array
(specification, section 6), reviewed from the requirements and the
specification (design review, findings 16 to 20) and checked against
release 1.1's RTL by the locked bench's output ports (`make
bench-compare`) and against a free-running copy (`make lane-gate`). Other
fixes are in the flow, the constraints and the bench. The outline that 53% utilization gives at freeze is a core of
2,062 um and a die of 2,802 um, both square (specification, section 8),
and `flow/settings.tcl` holds it fixed.

The table gives the specification's targets against the measured results
of run 19e (release 1.2, flow of commit c6104df, RTL of 89d3734) and of
`make test`. Run 20, the one-pass rebuild, gave each run figure again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 120.96 MHz, 8.267 ns | met, +0.160 ns in func and mbist | run 19e sign-off |
| Hold, every corner | 0 ns or better | met in every mode, worst +0.036 ns (func and mbist, fast) | run 19e sign-off |
| Link clock, ports at 16.1 ns | 40.32 MHz | met in func and mbist, port registers within 0.450 ns of their mean (bar 0.744) | run 19e sign-off |
| Test clock | 20 MHz | setup and hold met; link port registers within 1.296 ns of the mean (bar 1.5), TAP registers clocked apart for `tdo` | run 19e sign-off |
| Burst latency at 8 lanes | at most 1,500 cycles | 1,459 cycles (`bench_train_cycles`) | `make test` |
| Power-virus run | under 50,000 cycles | 48,579 cycles | `make test` |
| Power | virus window and real-time traffic | 80.13 mW over the virus window with the SRAMs counted by enable state; in real-time traffic 56.75 mW while 16 bursts train and 25.38 mW while they combine | run 19e sign-off, `make power-typical` on run 19e |
| Size | about 33,400 cells planned, locked limit 66,000, size check up to 1.5 times that (99,000) | 66,421 cells after synthesis, 60,515 without buffers (lane array about twice its estimate); size check passes | run 19e sign-off, units of run 07 |
| Core utilization | 53% | 52.8% placed (56.8% on the final chip) | `make check-floorplan`, runs 19 and 19e |
| Die | square, 72 pads, seal ring and fill | 2,802 um square (7,851,204 um2, the goal), 72 pads by side as planned | run 19e sign-off |
| Scan | full scan, 16 chains | 16 chains of 570 to 571 flops (9,130) from rx_data to tx_data port registers, flushed on the final netlist in 1,270 shift cycles | `make scan-shift-final`, run 19e |
| Layers | signals on Metal1 to Metal5 | every routed signal wire and via on Metal1 to Metal5 (1,801,922 segments) | `make check-layers`, run 19e |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no fault in 149 lines, straps 12 um wide | `make check-floorplan-final`, run 19e |
| Static IR drop | 2% at 1.25 times the virus power | 0.40% VDD, 0.34% VSS over the virus window (0.50% and 0.42% at 1.25 times); no hot spot, worst clock cell 10.85 mV against the own bar of 12 | run 19e sign-off, `make ir-report` |
| DRC and LVS | clean, no waiver | both pass, fill and density included | run 19e sign-off |
| MBIST on the final netlist | pass on every SRAM | all eight pass through the TAP within 5,570 core cycles, status 001 | `make mbist-final`, run 19e |
| Four-state start | no control output unknown after reset | all known | `make four-state` |
| Coverage | 90% lines and branches | 98.6% lines, 96.1% branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `make test` |

## Releases

A release is named by its commit. Each was built in one clean clone with
an empty build folder and an empty home folder, at 12 threads. Release
1.2's chip was first built up to the detailed route (run 19) and continued
from the functional ECO at the release's flow (run 19e), since only the
ECO stage had changed, and run 20 rebuilt it in one pass with the same
result.

| Release | Commit | Chip | Verdict of `make signoff` | Record |
|---|---|---|---|---|
| 1.0 | 8335537 | run 16, flow of bfc5e25 | SIGNOFF OPEN, routing tool row | `runs/16_release.rst` |
| 1.1 | 3f1c58c | run 18, flow of 7020247 | SIGNOFF OPEN, routing tool row | `runs/18_release.rst` |
| 1.2 | 8f86175 | run 19e, flow of c6104df; run 20 in one pass | SIGNOFF OPEN, routing tool row | `runs/19_release.rst`, `runs/20_rebuild.rst` |

Release 1.1 sizes the clock trees by level (buf_8 roots and inner levels,
buf_4 leaves, where release 1.0 had buf_16 throughout), buffers each
test-mode driver within 90% of its capacitance limit, and its sign-off
counts the SRAM power by enable state over the power-virus window. Its RTL
is that of the freeze, as in release 1.0. Run 17 (`runs/17_clock_power.rst`)
built the same trees without the capacitance buffering and failed the
capacitance check on two pins. Release 1.2 gates the lane array's clock at
its root (RTL of 89d3734), hangs that gate on its band tap, balances every
band from the leaves up against the gated trees' insertion delay, moves
tree buffers and gates clear of the SRAM corners, gives far clock pins a
leaf of their own in the functional ECO, and prices the 512x32 SRAMs at
`u_hist0`'s difference so that no SRAM is carried short.

Each release rebuilds from its own commit. In a fresh clone with an empty
`build/`:

```
git checkout 8335537        # release 1.0; release 1.1 is 3f1c58c, 1.2 is 8f86175
make gds THREADS=12
make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"
signoff run signoff/camden.toml --release -j 12 --out build/signoff_release
```

Release 1.0's flow, constraints and sign-off configuration are those of
bfc5e25, which run 16 built, and its sign-off prices the SRAMs with the
timer alone. Release 1.1's are those of 7020247, which run 18 built.
Release 1.2's are those of c6104df. Each release's `runs/signoff.csv` holds
its chip's figures for the release bars' record check. The final netlist
and DEF of a rebuild differ from the release's in 22 net names only, which
synthesis takes from the checkout's folder.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off, together with OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make test`, which runs the lock, design, bench,
coverage and mutants checks of `signoff` on the RTL. CI runs `.ci/run`: it
checks that the committed cases are what the model writes, runs `make test`,
builds the flow through placement, checks the constraints of every mode,
holds the placed design to the floorplan and scan targets, runs the early
sign-off on the placed database, and runs the four-state, scan shift,
signal-layer and lane gate checks, each with its fault input.

| Target | Result |
|---|---|
| `make test` | Sign-off lock, design, bench, coverage and mutants |
| `make cases` | Rewrites `tests/cases` from the reference model |
| `make synth` .. `make place` | ORFS synthesis, then the project's stages to `build/flow/8_place.odb` |
| `make repair`, `make cts`, `make global_route`, `make route`, `make eco`, `make finish` | The later stages, each from the one before |
| `make gds` | `build/flow/final.gds` with seal ring and metal fill |
| `make timing-eco` | The timing ECO on release 1.2's final database, to `build/eco/final.gds`, with its cells by class against release 1.2 |
| `make platform-timing` | The ECO's chip timed by `signoff/camden.toml`, which reads the flow platform's Liberty |
| `make signoff` | Release 1.2's GDS, the ECO, the sign-off of the ECO's chip with `signoff/camden_eco.toml`, the own checks and the views, all on the ECO's chip |
| `make views` | GDS, LEF, Liberty and SPEF at each corner, netlists and SDC per mode in `build/views`, each read back |
| `make mbist-final` | The bench's MBIST run through the TAP on the final netlist, one line per SRAM |
| `make ir-report` | Drop maps, power by group, worst instances and clock cells, and hot spots from a sign-off run |
| `make power-typical` | Power by group and the clock network by class in real-time traffic on the final netlist (about 35 minutes) |
| `make sram-power` | SRAM power over the power-virus window counted by enable state, against the timer's, giving each instance's difference, whose largest per macro type is `[power] macro_mw` (about 35 minutes) |
| `make tree-estimate` | Spread, slew, slack and clock power of a clock tree database before routing |
| `make clock-spread` | Spread of the `clk_core` registers and worst clock-pin slew on the views, slow and fast corners, against the 0.3 ns aim |
| `make lane-gate` | The lane array's gated clock against a free-running copy, three seeds |
| `make bench-compare COMPARE_BASE=DIR` | The locked bench's output ports and printed lines on another release's RTL against this tree |
| `make check-floorplan`, `make check-constraints`, `make early` | Floorplan and scan targets, constraints by mode, early sign-off |

`build/` may be a link to a cache folder, and every result rebuilds from
the committed files.

### Hand-off views

`make views` writes the views below from the routed chip and reads each one
back with the tool that uses it.

| File | Contents | Read back by | Integrator's use |
|---|---|---|---|
| `camden.gds` | Layout with seal ring and fill | KLayout | Tape-out |
| `camden.lef` | Abstract of the die, 2,802 um square, with 48 signal and 4 supply pins | OpenROAD, with the kit's LEFs | Bond-pad positions for the package |
| `camden.v` | Final netlist without supply pins | OpenROAD and OpenSTA | Timing and gate-level simulation |
| `camden_power.v` | Final netlist with supply pins | OpenROAD, against the LEFs | LVS and power analysis |
| `camden_slow.spef`, `camden_typ.spef`, `camden_fast.spef` | Parasitics from the kit's OpenRCX pattern rules, which the sign-off extraction also uses; the slow and fast files scale the typical wire capacitance by 1.12 and 0.88 | OpenROAD, with `camden.v` | Timing of the netlist at each corner |
| `camden_slow.lib`, `camden_typ.lib`, `camden_fast.lib` | Timing model of the 48 signal pins in mode `func`, each corner written in a session of its own | OpenSTA | Board and system timing |
| `camden_func.sdc`, `camden_mbist.sdc`, `camden_shift.sdc`, `camden_capture.sdc` | Constraints of each mode as written by the timer | OpenSTA, against `camden.v` | Timing of the netlist in each mode |

The target fails on any error or warning of these reads other than the
pad-ring cells that have no Liberty, and `make views-fault` must see it
fail on a SPEF with one net renamed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes and design review |
| `rtl/` | Verilog, one module per file; `camden` is the top |
| `model/` | Bit-exact reference model and the case generator |
| `tb/` | Self-checking top-level testbench with twelve runs |
| `tests/` | Own simulation benches, generated cases and fault inputs |
| `constraints/` | SDC for the func, mbist, shift and capture modes, and the flow's scan mode |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `eco/` | The timing ECO's stages on release 1.2's chip |
| `scripts/` | The project's own checks, reports and view writers |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | Run table and records |

## Open items

- The routing check counts the 48 bond-pad ports on TopMetal2 as signal
  wiring above Metal5, also with version 1.6d of the command (run again on
  runs 14 to 20). That is a fault of the command for a padded chip;
  `make check-layers` stands in for it, and it is the first row of
  `signoff/pending`. The release bars of every release fail on it alone.
- No scan test patterns have been generated. The chains are flushed on the
  final netlist (`make scan-shift-final`).
- The core clock's registers spread over 0.411 ns at the slow corner in the
  flow's report of run 19e (0.415 ns on the views by `make clock-spread`,
  release 1.1: 0.718 ns), against the aim of 0.3 ns. The tree stage leaves
  0.278 ns with placement parasitics, the routed wires add about 0.10 ns,
  and the ECO's two far-pin leaves on a balancing stage make its registers
  the latest. This is the fourth change to the tree that misses the aim
  (three in `runs/17_clock_power.rst`, section 4, and the balancing of
  `runs/19_release.rst`, section 2). A fifth, on run 19e's routed
  database, gives far clock pins a copy of their leaf in place of a new
  stage (`runs/20_trials/leaf_copies.patch`) and reads 0.369 ns in the
  flow's report; buf_1 stages ahead of early subtrees did not move them,
  because a clock gate behind one switches faster by as much
  (`runs/20_rebuild.rst`, section 6). Neither is in release 1.2. Sign-off
  timing passes with the spread. `make clock-spread` fails on it, so `make
  signoff` does, and it is the second row of `signoff/pending`.
- The flow's report counts 21 clock nets of run 19e with a load across an
  SRAM box from the driver, 9 of them with a register across (release 1.1:
  46 and 28 by the same count), six of them leaves of the link tree whose
  registers lie on both sides of a macro corner. A change that gives such
  a leaf a copy among its far registers (`runs/19_trials/far_side_copies.patch`)
  left one at the tree stage and passed the global route, and is not in
  release 1.2.
- The virus window draws 80.13 mW against release 1.1's 77.86 mW, 79.37
  mW at release 1.1's SRAM price. The lanes train back to back there, so
  the array gate saves nothing, and the clock network draws 15.79 mW
  against 14.44 mW with the balancing stages. The real-time training
  window stays under release 1.1's (56.75 against 56.78 mW).
- Setup and hold are met but below release 1.1's: +0.160 ns against
  +0.215 ns for setup, and +0.036 ns against +0.041 ns for hold. The worst
  setup paths end at the enables of the snapshot queue's clock gates,
  whose clocks the balancing brings ahead of their registers by the depth
  of their own trees. The worst hold path runs from a burst detector
  register into the inputs of `u_hist0` at the fast corner (+0.036 ns),
  under the ECO's hold margin of 0.05 ns.
- The clock-pin slew meets the sign-off's bar at the typical corner
  (123.73 ps against 150) and stays under 150 ps at the fast corner (95.0
  ps), but reaches 180.8 ps at a link port register and 182.6 ps at an
  SRAM clock pin at the slow corner (`make clock-spread` on the views;
  release 1.1: 202.5 and 222.8 ps). The leaf copies of the fifth spread
  change leave no clock pin over 150 ps at the slow corner (146.9 ps on
  the views); the sign-off ran on that trial chip and gave SIGNOFF OPEN on
  the routing tool row alone, with clock-pin slew 90.30 ps at the typical
  corner and the worst hold at +0.023 ns.
- The final chip holds 3,823 hold delay cells against release 1.1's 2,986.
  The test-mode hold repair before the global route inserted 3,519 of them
  (release 1.1: 2,676) with the core tree's insertion 0.9 ns longer; the
  paths that took them were not read one by one.
- The views are timed with the kit's Liberty (revision 0.1.4), while the
  flow and the sign-off read the platform's copy (0.1.3). With the kit's
  revision, 11 enables of the snapshot queue's clock gates miss setup at
  the slow corner on release 1.2's views, by up to 0.106 ns (total -0.639
  ns), where the sign-off reads +0.160 ns on the same path; its 29 cells
  are 0.23 ns slower in that revision (`runs/20_rebuild.rst`, section 5).
  Release 1.1's views read +0.184 ns with the kit's revision. The flow
  repairs against the platform's copy alone.
- The sign-off prices each SRAM type at its instance with the largest
  difference between the enable-state count and the timer's price, which
  carries no instance short and the chip 1.66 mW over the count.
- Real-time power covers instants 122 to 135 with one seed, and glitch
  power is left out.
- The mutant draw of the sign-off keeps one survivor in the lane array
  gate's drain count, which no port shows; `make lane-gate` catches it by
  the count itself.

## Own checks

Beyond `signoff`, the project runs its own checks of what the
specification lists. `make check-floorplan` holds the placed design to the
utilization, macro rows, halos, blockages, pad sides, supply pads, band
density, scan chains and TopMetal2 spacing, and `make
check-floorplan-final` holds the final database to the same targets but
utilization, which is defined before the clock tree. `make four-state` runs
the RTL in Icarus from an all-X start and requires every control output
and `tx_data` to be known during and after the power-up reset. `make
scan-shift` (and `scan-shift-final`) flushes a pattern through all 16
chains of the netlist in test mode. `make check-layers` reads the routed
DEF and holds every signal wire and via to Metal1 to Metal5. `make mbist-final` runs the bench's
MBIST run on the final netlist in Verilator and reads the pass or fail of
each SRAM through MBIST_STATUS. `make ir-report` scales the sign-off
command's per-pin voltages to 1.25 times the virus power and fails on a hot
spot as the specification defines it. `make power-typical` runs the workload
case with its bursts at the real-time sample rate on the final netlist and
gives the power by group and the clock network by class in two windows,
and fails on a dump that does not cover its window, leaves pins without
activity or gives classes that do not add up to the timer's clock group.
`make sram-power` counts the SRAM clock edges of the sign-off's workload
over the power-virus window by enable state and fails on the same faults.
`make lane-gate` runs the lane sequencer with its array gate beside a copy
whose gate is held open, on random jobs with resets and scan pulses, and
fails on any output, array register, gated clock edge or drain count that
differs from the specification's table. `make clock-spread` times the
hand-off views one corner at a time and fails when the `clk_core` registers
spread over more than 0.3 ns at the slow corner. Each has a `-fault` target that must
see it fail on a broken input. CI runs the fault targets whose inputs it
builds, and `make signoff` runs the rest. The SDC sets no clock-path slew limit, so the project has no
clock-pin slew script of its own; the sign-off command's clock slew check
applies.
