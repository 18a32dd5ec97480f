# Camden-MRC

Camden-MRC is a four-antenna VDL Mode 2 diversity combiner for aeronautical
VHF ground stations, on IHP SG13G2 at 120.96 MHz. It takes channelized
baseband of 16 channels from four antenna receivers over one host link,
detects each burst's synchronization sequence, aligns the antennas in delay,
trains four combining weights by normalized LMS, combines the live burst and
returns three soft bits per symbol per channel. The chip is one flat level,
`camden`, with a 72-pad ring, eight kit SRAMs, full scan, memory BIST and a
JTAG TAP.

![Routed chip, run 07](runs/07_layout.png)

The picture is the routed chip of run 07 (run 08 looks the same at this
scale): pads in grey, SRAMs in yellow, cells in blue and flops in red, with
the TopMetal grid over them.

## Status

The design is not signed off. Run 07 took the chip from synthesis to a GDS
with seal ring and fill, and the whole sign-off command ran on it in every
mode and corner (`runs/07_full_pass.rst`). Run 08 rebuilt it from placement
with the fixes that run 07 called for, a test-mode hold stage and a timing
ECO on the routed chip, and the whole command ran again
(`runs/08_second_pass.rst`). Function, equivalence, crossings, gate-level
simulation (the MBIST run through the TAP included), LVS, antennas, the
power grid and IR drop pass. Setup, hold in shift mode, clock-pin slew,
test-mode port skew, electrical limits, fill density and one routing item
are open, and each stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 5154cd2, which every later
commit keeps unchanged. Later fixes are in the flow, the constraints and
the bench. The outline that 53% utilization gives at freeze is a core of
2,062 um and a die of 2,802 um, both square (specification, section 8),
and `flow/settings.tcl` holds it fixed.

The table gives the specification's targets against the measured results
of run 08 (flow of commit 41263e8, RTL of 5154cd2) and of `make test`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 120.96 MHz, 8.267 ns | -2.311 ns, 67 endpoints (TNS -31.9 ns), lane multipliers | run 08 sign-off |
| Hold, every corner | 0 ns or better | met in func, mbist and capture; shift -0.558 ns, 43 endpoints | run 08 sign-off |
| Link clock, ports at 16.1 ns | 40.32 MHz | met in func and mbist, port registers within the skew bar | run 08 sign-off |
| Test clock | 20 MHz | setup met; port skew in shift 2.70 ns against 1.5 | run 08 sign-off |
| Burst latency at 8 lanes | at most 1,500 cycles | 1,379 cycles (`bench_train_cycles`) | `make test` |
| Power-virus run | under 50,000 cycles | 48,579 cycles | `make test` |
| Size | about 33,400 cells planned, locked limit 66,000, size check up to 1.5 times that (99,000) | 66,393 cells after synthesis, 60,580 without buffers (lane array about twice its estimate), size check passes at 60,516 | run 08 sign-off, units of run 07 |
| Core utilization | 53% | 52.5% placed | run 08 |
| Die | square, 72 pads, seal ring and fill | 2,802 um square, 72 pads by side as planned | run 08 |
| Scan | full scan, 16 chains | 16 chains of 570 to 571 flops, flushed on the final netlist | run 08 |
| Layers | signals on Metal1 to Metal5 | every routed signal wire and via on Metal1 to Metal5 | `make check-layers`, run 08 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 faults in 149 lines | run 08 |
| Static IR drop | 2% at 1.25 times the virus power | 0.45% VDD, 0.36% VSS at 68.6 mW | run 08 sign-off |
| DRC and LVS | clean, no waiver | LVS passes; DRC fails Metal2 density only (34.37% of 35%, and 11 windows on Metal2 and Metal3) | run 08 sign-off |
| MBIST on the final netlist | pass on every SRAM | passes through the TAP (gatesim) | run 08 sign-off |
| Four-state start | no control output unknown after reset | all known | `make four-state` |
| Coverage | 90% lines and branches | 98.6% lines, 96.1% branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `make test` |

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
| `make views` | GDS, LEF, Liberty and SPEF at each corner, netlists and SDC per mode in `build/views` |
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
| `camden_slow.spef`, `camden_typ.spef`, `camden_fast.spef` | Parasitics from the kit's OpenRCX pattern rules, which the sign-off extraction also uses, one extraction for every corner | OpenROAD, with `camden.v` | Timing of the netlist at each corner |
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

Every item below stands in `signoff/pending`, with its figure from run 08.

- Setup at the slow corner, -2.311 ns on the 16 by 8 products of training
  lane 1. The routed-chip ECO recovers about 1 ns by resizing but cannot
  rebuffer these nets.
- Clock-pin slew at the typical corner (329 pins, 530 ps against 150 ps):
  leaf buffers were legalized to the edge of an SRAM row and drive
  registers across it. The next run builds the tree around the macros.
- Port skew of `tck` in shift and capture (2.70 ns against 1.5 ns), which
  needs the scan chains to start and end on the link port registers.
- Hold in shift mode, -0.558 ns at 43 endpoints after the test-mode hold
  stage (run 07: -2.074 ns at 495).
- Slew and capacitance on 33 and 49 lane pins at the slow corner.
- Fill density: Metal2 at 34.37% of the die against 35%, and 11 windows of
  800 um on Metal2 and Metal3 under 25% (run 08). The fill of commit
  a0943f7 gives 35.05% and leaves three Metal2 windows under 25% on run
  08's layout, by the kit's density deck run by hand; the sign-off command
  has not yet run on it.
- The routing check counts the 48 bond-pad ports on TopMetal2 as signal
  wiring above Metal5. That is a fault of the command for a padded chip;
  `make check-layers` stands in for it.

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
DEF and holds every signal wire and via to Metal1 to Metal5. Each has a
`-fault` target that must see it fail on a broken input, and CI runs the
fault targets. The SDC sets no clock-path slew limit, so the project has no
clock-pin slew script of its own; the sign-off command's clock slew check
applies.
