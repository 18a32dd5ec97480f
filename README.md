# Camden-MRC

Camden-MRC is a four-antenna VDL Mode 2 diversity combiner for aeronautical
VHF ground stations, on IHP SG13G2 at 120.96 MHz. It takes channelized
baseband of 16 channels from four antenna receivers over one host link,
detects each burst's synchronization sequence, aligns the antennas in delay,
trains four combining weights by normalized LMS, combines the live burst and
returns three soft bits per symbol per channel. The chip is one flat level,
`camden`, with a 72-pad ring, eight kit SRAMs, full scan, memory BIST and a
JTAG TAP.

![Routed chip, run 11](runs/11_layout.png)

The picture is the routed chip of run 11: pads in grey, SRAMs in yellow,
cells in blue and flops in red, with the TopMetal grid over them. The eight
lanes stand in one row across the middle of the lane channel.

## Status

The design is not signed off. Run 11 rebuilt the chip with `make signoff`
from a clean checkout and an empty build folder, on the flow of commit
8f0a4e9 for its routed stages, and the whole sign-off command ran on it in
every mode and corner (`runs/11_clean_rebuild.rst`, figures in
`runs/signoff.csv`). Function, equivalence, crossings, gate-level
simulation (the MBIST run through the TAP included), LVS, DRC with fill
and density, antennas, the power grid and IR drop over the power-virus
window pass, and so do hold in shift and capture, the port skew of both
test and link clocks and the slew limits. Setup at 3 endpoints, one hold
endpoint in mode `mbist`, clock-pin slew, capacitance on 5 pins and one
routing item of the command are open. The own checks on run 11's database
pass (floorplan, scan shift, signal layers, MBIST through the TAP, view
read-back) but for the IR hot-spot report, which finds 96 clock buffers
over its bar. Each open item stands in `signoff/pending` with its figure.
Release 1.0 has not been made.

Run 12 routed the placement of commit 9c66928, which bars buf_1 from the
repairs inside global placement as well, in a scratch folder on run 11's
grid. The whole sign-off command ran on it from a copy of the
configuration: setup is met in every mode and corner (+0.198 ns at the
slow corner), DRC and LVS pass, and one scan hold endpoint 15 ps short,
clock-pin slew on 42 pins, slew on one combiner net and 32 clock buffers
over the own IR bar are open (section 7 of the run 11 record). It is not a
clean rebuild, and its figures are not in `runs/signoff.csv`.

**RTL freeze.** The RTL is frozen at commit 5154cd2, which every later
commit keeps unchanged. Later fixes are in the flow, the constraints and
the bench. The outline that 53% utilization gives at freeze is a core of
2,062 um and a die of 2,802 um, both square (specification, section 8),
and `flow/settings.tcl` holds it fixed.

The table gives the specification's targets against the measured results
of run 11 (RTL of 5154cd2) and of `make test`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 120.96 MHz, 8.267 ns | -0.467 ns at 3 endpoints (TNS -0.87 ns), the weight bank's read select | run 11 sign-off |
| Hold, every corner | 0 ns or better | met in func, shift and capture; mbist -0.062 ns at 1 endpoint at fast | run 11 sign-off |
| Link clock, ports at 16.1 ns | 40.32 MHz | met in func and mbist, port registers within the skew bar | run 11 sign-off |
| Test clock | 20 MHz | setup and hold met; link port registers within the skew bar, TAP registers clocked apart for `tdo` | run 11 sign-off |
| Burst latency at 8 lanes | at most 1,500 cycles | 1,379 cycles (`bench_train_cycles`) | `make test` |
| Power-virus run | under 50,000 cycles | 48,579 cycles | `make test` |
| Size | about 33,400 cells planned, locked limit 66,000, size check up to 1.5 times that (99,000) | 66,393 cells after synthesis, 60,580 without buffers (lane array about twice its estimate), size check passes | run 11 sign-off, units of run 07 |
| Core utilization | 53% | 52.6% placed | run 11 |
| Die | square, 72 pads, seal ring and fill | 2,802 um square (7,851,204 um2, the goal), 72 pads by side as planned | run 11 sign-off |
| Scan | full scan, 16 chains | 16 chains of 570 to 571 flops from rx_data to tx_data port registers, flushed on the final netlist | run 11 |
| Layers | signals on Metal1 to Metal5 | every routed signal wire and via on Metal1 to Metal5 | `make check-layers`, run 11 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 faults in 149 lines, straps 12 um wide | run 11 |
| Static IR drop | 2% at 1.25 times the virus power | 0.47% VDD, 0.38% VSS over the virus window (0.59% and 0.48% at 1.25 times); 96 clock buffers over the own hot-spot bar, up to 12.83 mV against 12 | run 11 sign-off, `make ir-report` |
| DRC and LVS | clean, no waiver | both pass, fill and density included | run 11 sign-off |
| MBIST on the final netlist | pass on every SRAM | all eight pass through the TAP, done within 5,570 core cycles | `make mbist-final`, run 11 |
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
| `make views` | GDS, LEF, Liberty and SPEF at each corner, netlists and SDC per mode in `build/views`, each read back |
| `make mbist-final` | The bench's MBIST run through the TAP on the final netlist, one line per SRAM |
| `make ir-report` | Drop maps, power by group, worst instances and clock cells, and hot spots from a sign-off run |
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

Every item below stands in `signoff/pending`, with its figure from run 11.

- Setup at the slow corner, -0.467 ns at 3 endpoints of the weight bank's
  read select, which runs through a buf_1 fanout tree that global
  placement's own repair built. Commit 9c66928 bars buf_1 there as well,
  and run 12, routed with it, meets setup at the command's timing check.
- Hold in mode `mbist`, -0.062 ns at one endpoint of the MBIST controller
  at the fast corner.
- Clock-pin slew at the typical corner, 127 pins over 150 ps, worst
  815 ps. The tree builder's inner nets span the snapshot rows (303 of
  them), and registers of the weight bank's read word in the north band
  hang on nets from the lane channel. The tree is not yet built per band.
- Capacitance on 5 pins at the slow corner: SRAM read-data pins over the
  macro's 64 fF (worst 85.91 fF) and one register output at 313.2 fF.
- The routing check counts the 48 bond-pad ports on TopMetal2 as signal
  wiring above Metal5, also with version 1.6d of the command. That is a
  fault of the command for a padded chip; `make check-layers` stands in
  for it.
- The own IR report finds 96 clock buffers over the clock-cell hot-spot
  bar, up to 12.83 mV on both rails together against 12 mV at 1.25 times
  the virus power (run 10: 38, up to 12.31 mV). Wider TopMetal2 straps did
  not lower it; the worst sit on the lane channel's bottom edge, above the
  lower snapshot row.
- Release 1.0 has not been made.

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
spot as the specification defines it. Each has a `-fault` target that must
see it fail on a broken input. CI runs the fault targets whose inputs it
builds, and `make signoff` runs the rest. The SDC sets no clock-path slew limit, so the project has no
clock-pin slew script of its own; the sign-off command's clock slew check
applies.
