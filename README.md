# Camden-MRC

Camden-MRC is a four-antenna VDL Mode 2 diversity combiner for aeronautical
VHF ground stations, on IHP SG13G2 at 120.96 MHz. It takes channelized
baseband of 16 channels from four antenna receivers over one host link,
detects each burst's synchronization sequence, aligns the antennas in delay,
trains four combining weights by normalized LMS, combines the live burst and
returns three soft bits per symbol per channel. The chip is one flat level,
`camden`, with a 72-pad ring, eight kit SRAMs, full scan, memory BIST and a
JTAG TAP.

![Routed chip, run 18, release 1.1](runs/18_layout.png)

The picture is the routed chip of run 18, release 1.1: pads in grey, SRAMs
in yellow, cells in blue and flops in red, with the TopMetal grid over
them. The eight lanes stand in one row across the middle of the lane
channel.

## Status

**Release 1.1 (commit 3f1c58c) is the current release.** Its chip is run 18,
a rebuild of commit 7020247 from a clean checkout with an empty build
folder, in one pass at 12 threads (`runs/18_release.rst`). Against release
1.0 it sizes the clock trees by level, buffers every test-mode driver near
its capacitance limit, and counts the SRAM power by enable state in the
sign-off's power and IR. `make signoff` ran the whole sign-off command on it
with `--record` (figures in `runs/signoff.csv`), and the verdict is SIGNOFF
OPEN. The one open item is the routing row that the command gets wrong for a
padded chip, listed in `signoff/pending` with a reason that starts with
'tool:', and `make check-layers` stands in for it. The release bars allow
nothing open, so `signoff run signoff/camden.toml --release` ended in
SIGNOFF FAIL on that row alone, with 28 checks passed and the record check
finding all 31 main figures within 2% of `runs/signoff.csv`. The design is
therefore not signed off. The table of targets further down gives release
1.1's figures.

Signed off by the command on run 18: function, equivalence, crossings,
gate-level simulation (the MBIST run through the TAP included), setup and
hold in every mode at every corner, port skew, clock-pin slew, slew and
capacitance, antennas, DRC with fill and density, LVS, the power grid and
IR drop over the power-virus window. Every own check passes on run 18, the
IR hot-spot report included.

The table compares release 1.1 with release 1.0. The power and IR figures
of run 18 carry the SRAMs counted by enable state (19.47 mW over the virus
window), and run 16's carry the timer's price (8.33 mW).

| Figure | Release 1.0 (run 16) | Release 1.1 (run 18) |
|---|---|---|
| Setup, func and mbist, slow | +0.330 ns | +0.215 ns |
| Hold, worst, fast | +0.052 ns | +0.041 ns |
| Clock-pin slew, typical (bar 150 ps) | 121.78 ps | 137.91 ps |
| Power over the virus window | 79.47 mW | 77.86 mW (66.73 mW at release 1.0's SRAM price) |
| IR drop, VDD and VSS | 0.41% and 0.34% | 0.39% and 0.32% |
| Worst clock cell at 1.25 times the virus load (bar 12 mV) | 11.15 mV | 10.61 mV |
| Clock network, real-time training and combining | 26.95 and 26.08 mW | 14.48 and 13.96 mW |
| Chip, real-time training and combining | 69.50 and 48.30 mW | 56.78 and 35.95 mW |
| `clk_core` spread, slow (flow) | 0.534 ns | 0.718 ns |

**RTL freeze.** The RTL is frozen at commit 5154cd2, which every later
commit keeps unchanged. Later fixes are in the flow, the constraints and
the bench. The outline that 53% utilization gives at freeze is a core of
2,062 um and a die of 2,802 um, both square (specification, section 8),
and `flow/settings.tcl` holds it fixed.

The table gives the specification's targets against the measured results
of run 18 (release 1.1, flow of commit 7020247, RTL of 5154cd2) and of
`make test`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 120.96 MHz, 8.267 ns | met, +0.215 ns in func and mbist | run 18 sign-off |
| Hold, every corner | 0 ns or better | met in every mode, worst +0.041 ns (shift, fast) | run 18 sign-off |
| Link clock, ports at 16.1 ns | 40.32 MHz | met in func and mbist, port registers within 0.259 ns of their mean (bar 0.744) | run 18 sign-off |
| Test clock | 20 MHz | setup and hold met; link port registers within 0.693 ns of the mean (bar 1.5), TAP registers clocked apart for `tdo` | run 18 sign-off |
| Burst latency at 8 lanes | at most 1,500 cycles | 1,379 cycles (`bench_train_cycles`) | `make test` |
| Power-virus run | under 50,000 cycles | 48,579 cycles | `make test` |
| Power | virus window and real-time traffic | 77.86 mW over the virus window with the SRAMs counted by enable state; in real-time traffic 56.78 mW while 16 bursts train and 35.95 mW while they combine | run 18 sign-off, `make power-typical` on run 18 |
| Size | about 33,400 cells planned, locked limit 66,000, size check up to 1.5 times that (99,000) | 66,393 cells after synthesis, 60,516 without buffers (lane array about twice its estimate); size check passes | run 18 sign-off, units of run 07 |
| Core utilization | 53% | 52.7% placed (56.3% on the final chip) | `make check-floorplan`, run 18 |
| Die | square, 72 pads, seal ring and fill | 2,802 um square (7,851,204 um2, the goal), 72 pads by side as planned | run 18 sign-off |
| Scan | full scan, 16 chains | 16 chains of 570 to 571 flops from rx_data to tx_data port registers, flushed on the final netlist | `make scan-shift-final`, run 18 |
| Layers | signals on Metal1 to Metal5 | every routed signal wire and via on Metal1 to Metal5 | `make check-layers`, run 18 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no fault in 149 lines, straps 12 um wide | `make check-floorplan-final`, run 18 |
| Static IR drop | 2% at 1.25 times the virus power | 0.39% VDD, 0.32% VSS over the virus window (0.49% and 0.40% at 1.25 times); no hot spot, worst clock cell 10.61 mV against the own bar of 12 | run 18 sign-off, `make ir-report` |
| DRC and LVS | clean, no waiver | both pass, fill and density included | run 18 sign-off |
| MBIST on the final netlist | pass on every SRAM | all eight pass through the TAP within 5,570 core cycles, status 001 | `make mbist-final`, run 18 |
| Four-state start | no control output unknown after reset | all known | `make four-state` |
| Coverage | 90% lines and branches | 98.6% lines, 96.1% branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `make test` |

## Releases

A release is named by its commit. Each was built in one clean clone with
an empty build folder and an empty home folder, at 12 threads.

| Release | Commit | Chip | Verdict of `make signoff` | Record |
|---|---|---|---|---|
| 1.0 | 8335537 | run 16, flow of bfc5e25 | SIGNOFF OPEN, routing tool row | `runs/16_release.rst` |
| 1.1 | 3f1c58c | run 18, flow of 7020247 | SIGNOFF OPEN, routing tool row | `runs/18_release.rst` |

Release 1.1 sizes the clock trees by level (buf_8 roots and inner levels,
buf_4 leaves, where release 1.0 had buf_16 throughout), buffers each
test-mode driver within 90% of its capacitance limit, and its sign-off
counts the SRAM power by enable state over the power-virus window. Its RTL
is that of the freeze, as in release 1.0. Run 17 (`runs/17_clock_power.rst`)
built the same trees without the capacitance buffering and failed the
capacitance check on two pins.

Each release rebuilds from its own commit. In a fresh clone with an empty
`build/`:

```
git checkout 8335537        # release 1.0; release 1.1 is 3f1c58c
make gds THREADS=12
make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"
signoff run signoff/camden.toml --release -j 12 --out build/signoff_release
```

Release 1.0's flow, constraints and sign-off configuration are those of
bfc5e25, which run 16 built, and its sign-off prices the SRAMs with the
timer alone. Release 1.1's are those of 7020247, which run 18 built, and
its `runs/signoff.csv` holds run 18's figures for the release bars' record
check.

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
sign-off on the placed database, and runs the four-state, scan shift and
signal-layer checks, each with its fault input.

| Target | Result |
|---|---|
| `make test` | Sign-off lock, design, bench, coverage and mutants |
| `make cases` | Rewrites `tests/cases` from the reference model |
| `make synth` .. `make place` | ORFS synthesis, then the project's stages to `build/flow/8_place.odb` |
| `make repair`, `make cts`, `make global_route`, `make route`, `make eco`, `make finish` | The later stages, each from the one before |
| `make gds` | `build/flow/final.gds` with seal ring and metal fill |
| `make signoff` | The GDS, the whole sign-off run, the own checks and the views |
| `make views` | GDS, LEF, Liberty and SPEF at each corner, netlists and SDC per mode in `build/views`, each read back |
| `make mbist-final` | The bench's MBIST run through the TAP on the final netlist, one line per SRAM |
| `make ir-report` | Drop maps, power by group, worst instances and clock cells, and hot spots from a sign-off run |
| `make power-typical` | Power by group and the clock network by class in real-time traffic on the final netlist (about 35 minutes) |
| `make sram-power` | SRAM power over the power-virus window counted by enable state, against the timer's, giving `[power] macro_mw` (about 35 minutes) |
| `make tree-estimate` | Spread, slew, slack and clock power of a clock tree database before routing |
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
| `tb/` | Self-checking top-level testbench with ten runs |
| `tests/` | Own simulation benches, generated cases and fault inputs |
| `constraints/` | SDC for the func, mbist, shift and capture modes, and the flow's scan mode |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | The project's own checks, reports and view writers |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | Run table and records |

## Open items

- The routing check counts the 48 bond-pad ports on TopMetal2 as signal
  wiring above Metal5, also with version 1.6d of the command (run again on
  runs 14 to 18). That is a fault of the command for a padded chip;
  `make check-layers` stands in for it, and it is the one row of
  `signoff/pending`. The release bars of releases 1.0 and 1.1 fail on it
  alone.
- No scan test patterns have been generated. The chains are flushed on the
  final netlist (`make scan-shift-final`).
- The core clock's registers spread over 0.718 ns at the slow corner in the
  flow's report of run 18 (run 16: 0.534 ns), against the aim of 0.3 ns.
  The smaller leaves make the gated trees, which carry the gate and a tree
  of their own, later against the ungated leaves near the band taps. Three
  changes to the tree stage missed the aim at the tree stage
  (`runs/17_clock_power.rst`, section 4); building the gated trees first and
  balancing the free tree against their delay is the next attempt. Sign-off
  timing passes with the spread.
- The flow's report counts 50 clock nets of run 18 with a load on the far
  side of an SRAM box from the driver (run 16: 52), 28 of them with a
  register across, most of them leaves of the burst detector's queue gates
  placed above the top-left corner of `u_hist0` with their registers west
  of it. The routed wires go round the corner: on run 17's chip no clock
  wire runs over an SRAM beyond its clock pin. A third change to the tree
  stage, which moves such a leaf or gate clear of the corner
  (`runs/18_trials/sram_corner_moves.patch`), left no register across a box
  at the tree stage and at the global route (`runs/18_release.rst`, section
  6). It came after run 18 started and is not in release 1.1. The report
  also places an SRAM clock pin at the macro's corner, which adds four nets
  to its count.
- The lane array's 1,818 ungated registers draw about 2.9 mW of clock power
  while the lanes are idle. A clock gate at the root of their tree would be
  an RTL change after freeze and was not made.
- The SRAM power of the sign-off is counted by enable state at the busiest
  instance of each macro type, which carries `u_hist0` 0.38 mW short and the
  chip 0.92 mW over the count.
- The flow's clock report finds 19 of the 38 link port registers, since the
  hold delay cells after the receive pads stop its trace; sign-off's port
  skew check reads all 38.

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
over the power-virus window by enable state and fails on the same faults. Each has a `-fault` target that must
see it fail on a broken input. CI runs the fault targets whose inputs it
builds, and `make signoff` runs the rest. The SDC sets no clock-path slew limit, so the project has no
clock-pin slew script of its own; the sign-off command's clock slew check
applies.
