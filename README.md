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

The picture is the routed chip of run 07: pads in grey, SRAMs in yellow,
cells in blue and flops in red, with the TopMetal grid over them.

## Status

The design is not signed off. Run 07 took the chip from synthesis to a GDS
with seal ring and fill, and the whole sign-off command ran on it in every
mode and corner (`runs/07_full_pass.rst`). Function, equivalence, gate-level
simulation (the MBIST run through the TAP included), LVS, the power grid
and IR drop pass there. Setup, hold, clock slew and port skew, electrical
limits, antennas and one routing item are open, and each stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 5154cd2, which every later
commit keeps unchanged. Later fixes are in the flow, the constraints and
the bench. The outline that 53% utilization gives at freeze is a core of
2,062 um and a die of 2,802 um, both square (specification, section 8),
and `flow/settings.tcl` holds it fixed.

The table gives the specification's targets against the measured results
of run 07 (flow at commit 63e3bbb, RTL of 5154cd2) and of `make test`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 120.96 MHz, 8.267 ns | -1.685 ns, 147 endpoints, lane multipliers | run 07 sign-off |
| Hold, every corner | 0 ns or better | func -0.183 ns (15 endpoints); shift -2.07 ns (495 to 949) | run 07 sign-off |
| Link clock, ports at 16.1 ns | 40.32 MHz | met in func and mbist | run 07 sign-off |
| Test clock | 20 MHz | setup met; hold in shift and capture open | run 07 sign-off |
| Burst latency at 8 lanes | at most 1,500 cycles | 1,379 cycles (`bench_train_cycles`) | `make test` |
| Power-virus run | under 50,000 cycles | 48,579 cycles | `make test` |
| Size | about 33,000 cells, ceiling 66,000 | 66,393 cells after synthesis (60,580 without buffers) | run 07 |
| Core utilization | 53% | 52.4% placed | run 07 |
| Die | square, 72 pads, seal ring and fill | 2,802 um square, 72 pads by side as planned | run 07 |
| Scan | full scan, 16 chains | 16 chains of 570 to 571 flops, flushed on the final netlist | run 07 |
| Layers | signals on Metal1 to Metal5 | every routed signal wire and via on Metal1 to Metal5 | `make check-layers`, run 07 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 faults in 149 lines | run 07 |
| Static IR drop | 2% at 1.25 times the virus power | 0.45% VDD, 0.36% VSS at 68 mW | run 07 sign-off |
| DRC and LVS | clean, no waiver | LVS passes; DRC in `runs/07_full_pass.rst` | run 07 sign-off |
| MBIST on the final netlist | pass on every SRAM | passes through the TAP (gatesim) | run 07 sign-off |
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

Every item below stands in `signoff/pending`, with its figure from run 07.

- Setup at the slow corner, -1.685 ns on the 16 by 8 products of training
  lane 1.
- Hold in shift and capture, where `tck` runs three trees that were never
  balanced against each other; a test-mode hold stage has been added to
  the flow and has not yet been through a whole sign-off run.
- Antennas on 60 routed nets, clock-pin slew at the typical corner, clock
  buffers over the fanout limit, SRAM input slew and port skew, each with
  a flow change made after run 07 that still needs a sign-off run.
- Port skew of `tck` in shift mode (2.60 ns against 1.5 ns), which needs the
  scan chains to start and end on the link port registers.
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
