# Camden-MRC

Camden-MRC is a four-antenna VDL Mode 2 diversity combiner for aeronautical
VHF ground stations, on IHP SG13G2 at 120.96 MHz. It takes channelized
baseband of 16 channels from four antenna receivers over one host link,
detects each burst's synchronization sequence, aligns the antennas in delay,
trains four combining weights by normalized LMS, combines the live burst and
returns three soft bits per symbol per channel. The chip is one flat level,
`camden`, with a 72-pad ring, eight kit SRAMs, full scan, memory BIST and a
JTAG TAP.

![Routed chip, run 26](runs/26_layout.png)

The picture is the routed chip of run 26: pads in grey, SRAMs
in yellow, cells in blue and flops in red, with the TopMetal grid over
them. The eight lanes stand in one row across the middle of the lane
channel.

## Status

**Release 1.2 (commit 8f86175) is the current release**, and its chip is
run 19e (`runs/19_release.rst`, `runs/20_rebuild.rst`). Main carries these
changes to release 1.2, laid out together in run 26, which is not a release
(`runs/23_fixes.rst`, `runs/25_latency.rst`, `runs/26_layout.rst`):

- a closed or training channel keeps writing its snapshot up to E+45, and
  a later burst whose window reaches a dropped instant is reported as stale
  instead of being trained on old samples (specification, section 5.3);
- a fine timing pass moves each burst's anchor to the nearer of M and M+1,
  so clean bursts are sampled at the sample nearest the symbol centre
  (section 5.5);
- shorter power, alignment fill, readout and fine timing steps keep the
  burst latency within 1,500 cycles at PASSES 4 (section 7);
- the four antenna powers are summed over 24 bits, so a burst at full scale
  gets pshift 17 (section 5.4);
- the core side of a link restart asserts on a `clk_core` edge (section 6);
- the burst detector's 16 `stage1_*` pipeline registers are scanned and
  held to hold checks, and the scan check fails on any other flop left off
  the chains.

Run 26 built main's RTL (commit d6e1f97, unchanged since) with main's flow
(commit d43aa4c), its stages up to `9_repair_timing` at 8 threads and the
rest at 12. Its sign-off (`make signoff-run`, `--record`, figures in
`runs/signoff.csv`) ended in SIGNOFF FAIL: every check passed but DRC,
where one 800 um window at (2000, 1200) um has less Metal2 with fill than
the 25% of rule M2Fil.h, and the routing row that the command gets wrong
for a padded chip. The fill is not yet mended, so run 26 is not signed off.
The sign-off ran the bench of commit d6e1f97, before the full-scale burst
joined the `corners` case (commit 820199a), which `make test` runs on the
RTL.

The `clk_core` registers spread over 0.827 ns at the slow corner on run
26's views, against the aim of 0.3 ns and release 1.2's 0.415 ns, because
each snapshot channel's `peak_clk` registers lie far from their two leaf
buffers and the routed-chip ECO hangs them on leaves of their own
(`runs/26_layout.rst`, section 3). The views timed with the kit's Liberty
(revision 0.1.4) meet setup with +0.125 ns at the slow corner, where
release 1.2's missed by 0.106 ns.

The timing ECO of run 21 on release 1.2's chip is no longer built. Its
scripts stay in `eco/` with `signoff/camden_eco.toml`, and they run at
commit 5674dd7 (`make timing-eco`, `runs/21_eco.rst`).

The table compares run 26 with release 1.2 and run 23, the layout before
the latency mend.

| Figure | Release 1.2 (run 19e) | Run 23 | Run 26 |
|---|---|---|---|
| Setup, func and mbist, slow | +0.160 ns | +0.094 ns | +0.389 ns |
| Hold, worst, fast | +0.036 ns (func) | +0.048 ns (shift) | +0.040 ns (func) |
| Setup on the views with the kit's Liberty, slow | -0.106 ns | -0.151 ns | +0.125 ns |
| Clock-pin slew, typical (bar 150 ps) | 123.73 ps | 166.27 ps at 2 pins | 147.77 ps |
| Port skew, worst (bar 1.5 ns) | 1.296 ns | 0.952 ns | 1.207 ns |
| `clk_core` spread, slow, on the views | 0.415 ns | 0.457 ns (run 23e) | 0.827 ns |
| Power over the virus window | 80.13 mW | 80.85 mW | 84.99 mW |
| IR drop, VDD and VSS | 0.40% and 0.34% | 0.42% and 0.34% | 0.42% and 0.35% |
| Burst latency, take-up to freeze, PASSES 4 | 1,491 cycles | 1,563 cycles | 1,451 cycles |
| Cells after synthesis | 66,421 | 68,112 | 71,837 |
| Flops off the scan chains | 123 | 107 | 107 |

**RTL freeze.** The RTL was frozen at commit 5154cd2. Since then, a clock
gate at the root of the lane array came in at commit 89d3734 (release 1.2,
design review findings 16 to 20), and the snapshot, fine timing and link
restart mends at commits e22ce93 and 7e34247 (design review findings 21
to 24), and the shorter steps that bring the burst latency at PASSES 4 under
1,500 cycles at commit f70005d, the 24-bit power sum at commit de20944
and the registered pass geometry and stream modes at commit d6e1f97. Other
fixes are in the flow, the constraints and the bench. The
outline that 53% utilization gives at freeze is a core of 2,062 um and a
die of 2,802 um, both square (specification, section 8), and
`flow/settings.tcl` holds it fixed.

The table gives the specification's targets against the measured results
of run 26 (RTL of commit d6e1f97, flow of commit d43aa4c) and of `make
test` at the README's commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 120.96 MHz, 8.267 ns | met, +0.389 ns in func and mbist | run 26 sign-off |
| Hold, every corner | 0 ns or better | met in every mode, worst +0.040 ns (func, fast) | run 26 sign-off |
| Link clock, ports at 16.1 ns | 40.32 MHz | met in func and mbist; port skew 0.497 ns (bar 0.744) | run 26 sign-off |
| Test clock | 20 MHz | setup and hold met; port skew 1.207 ns (bar 1.5) | run 26 sign-off |
| Burst latency at 8 lanes | at most 1,500 cycles, PASSES 1 to 4 | 1,451 cycles at PASSES 4 (`bench_train_cycles`, `staggered` run), at most 1,343 at 3 passes | `make test`, run 26 sign-off |
| Power-virus run | under 50,000 cycles | 47,847 cycles | `make test`, run 26 sign-off |
| Power | virus window and real-time traffic | 84.99 mW over the virus window; in real-time traffic run 23 gave 59.34 mW while 16 bursts train and 25.93 mW while they combine (not run on run 26) | run 26 sign-off, `make power-typical` on run 23 |
| Size | about 33,400 cells planned, locked limit 66,000, size check up to 1.5 times that (99,000) | 71,837 cells after synthesis; size check passes | run 26 sign-off |
| Core utilization | 53% | 55.0% placed (bar 55%, 2,074 um2 to spare) | `make check-floorplan`, run 26 |
| Die | square, 72 pads, seal ring and fill | 2,802 um square (7,851,204 um2), 72 pads by side as planned | run 26 sign-off |
| Scan | full scan, 16 chains | 16 chains of 613 to 614 flops (9,812) from rx_data to tx_data port registers, flushed on the final netlist in 1,356 shift cycles; 107 flops off the chains, all TAP registers or synchronizer first stages | `make scan-shift-final`, `make check-floorplan-final`, run 26 |
| Layers | signals on Metal1 to Metal5 | every routed signal wire and via on Metal1 to Metal5 (1,977,611) | `make check-layers`, run 26 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no fault in 149 lines | `make check-floorplan-final`, run 26 |
| Static IR drop | 2% at 1.25 times the virus power | 0.42% VDD, 0.35% VSS over the virus window (0.53% and 0.43% at 1.25 times); no hot spot | run 26 sign-off, `make ir-report` |
| DRC and LVS | clean, no waiver | LVS passes; DRC fails rule M2Fil.h (Metal2 with fill under 25%) in one 800 um window at (2000, 1200) um, every other rule passes | run 26 sign-off |
| Clock-pin slew | 150 ps at the typical corner (sign-off) | 147.77 ps | run 26 sign-off |
| MBIST on the final netlist | pass on every SRAM | all eight pass through the TAP within 5,570 core cycles, status 001 | `make mbist-final`, run 26 |
| Four-state start | no control output unknown after reset | all known | `make four-state`, run 26 |
| Coverage | 90% lines and branches | 98.7% lines, 96.4% branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `make test` |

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
| `make signoff` | The GDS, its sign-off with `signoff/camden.toml`, the own checks and the views |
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
| `eco/` | The timing ECO of run 21 on release 1.2's chip, not built (it runs at commit 5674dd7) |
| `scripts/` | The project's own checks, reports and view writers |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | Run table and records |

## Open items

- Run 26's DRC fails rule M2Fil.h: one 800 um window at (2000, 1200) um
  holds less than 25% of Metal2 with its fill. Every
  other rule passes, fill and density included. The fill step
  (`flow/14_gds.py`) has not been changed for it, and the item is a row of
  `signoff/pending`.
- The `clk_core` registers spread over 0.827 ns at the slow corner on run
  26's views (`make clock-spread`), against the aim of 0.3 ns and release
  1.2's 0.415 ns, so the listed miss is worse than the figure given for it.
  The latest registers are the `stale_burst` and `peak` registers of each
  snapshot channel's `peak_clk` gated tree, which lie more than 800 um from
  their leaf buffers and get a further leaf in the routed-chip ECO
  (`runs/26_layout.rst`, section 3). Sign-off timing passes with the
  spread. `make clock-spread` fails on it, so `make signoff` does, and it
  is the second row of `signoff/pending`.
- The routing check counts the 48 bond-pad ports on TopMetal2 as signal
  wiring above Metal5, also with version 1.6d of the command (run again on
  runs 14 to 26). That is a fault of the command for a padded chip;
  `make check-layers` stands in for it, and it is the first row of
  `signoff/pending`. The release bars of every release fail on it alone.
- Run 26's placement fills 55.0% of the core, at the floorplan check's bar
  of 55% with 2,074 um2 to spare, so a placement with more buffers, at
  another thread count or after a later change, can fail that check. Its
  stages up to `9_repair_timing` ran at 8 threads and the rest at 12, and a
  rebuild at one thread count gives another database. The latency margin
  at PASSES 4 is 49 cycles on the bench.
- No scan test patterns have been generated. The chains are flushed on the
  final netlist (`make scan-shift-final`).
- Run 26's sign-off ran the bench of commit d6e1f97. The full-scale burst
  of the `corners` case (commit 820199a) has run on the RTL (`make test`)
  but not on the final netlist.
- The flow's and the sign-off's Liberty is the platform's copy (revision
  0.1.3). The views read the kit's revision 0.1.4, with which run 26 meets
  setup by +0.125 ns at the slow corner.
- `make sram-power` on run 23 stopped with an error of the timer
  ("stoll") after reading its 1,096 MB dump, and the cause was not read, so
  the sign-off prices the SRAMs with release 1.2's figures. It was not run
  on run 26, nor was `make power-typical`.
- The `resets` run restarts the link with no burst in progress, so the loss
  of packets written in the two core cycles between the pin and the core
  side (specification, section 6) is stated but not simulated.
- Three mutants of the all draw survive: `read_timing` without a reset,
  which every readout reloads before use, weight bank 5's gate enabled
  without `wb_valid`, which rewrites the word it holds, and a flipped bit
  in the index constant of the lane array's upper feed. The last makes the
  index of a spanning pass's upper lanes out of range, which Verilator, the
  bench's simulator, masks back to the right sample, so no bench run can
  see it; the `edges` run puts antennas at the lags that those lanes read.
  Three of the control draw survive: one in an MBIST collar (`access_q`),
  one in the MBIST controller's element decode and the lane array gate's
  drain count, which `make lane-gate` checks.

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
