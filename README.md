# Camden-MRC

Camden-MRC is a four-antenna VDL Mode 2 diversity combiner for aeronautical
VHF ground stations, on IHP SG13G2 at 120.96 MHz. It takes channelized
baseband of 16 channels from four antenna receivers over one host link,
detects each burst's synchronization sequence, aligns the antennas in delay,
trains four combining weights by normalized LMS, combines the live burst and
returns three soft bits per symbol per channel. The chip is one flat level,
`camden`, with a 72-pad ring, eight kit SRAMs, full scan, memory BIST and a
JTAG TAP.

![Placed layout, run 04](runs/04_placement.png)

The layout above is the placed design of run 04 (commit e292dbb): pads in
grey, SRAMs in yellow, cells in blue and flops in red, with the TopMetal
grid over them.

## Status

The design is not signed off. The RTL, the reference model, the testbench,
the constraints of four modes and the flow through placement are complete
at full size. The clock trees and global routing have run once (run 06,
no overflow, clk_core -2.50 ns), while detailed routing, GDS and the full
sign-off run are still open, so no figure below comes from a routed or
extracted layout.
RTL freeze has not been declared, and the outline is not yet fixed.

The table gives the specification's targets against the measured results.
Every figure names the run that made it: `make test` is the bench run of
commit 3a7eaa6 and later, and runs 01 to 04 are described in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 120.96 MHz, 8.267 ns | WNS -0.064 ns, 10 endpoints, placed and repaired, ideal clocks | run 04 |
| Hold at fast corner | 0 ns or better | -0.208 ns at SRAM inputs before the tree; -0.127 ns after tree and global route | runs 04, 06 |
| Link clock | 40.32 MHz | WNS +1.168 ns, placed | run 04 |
| Test clock | 20 MHz | WNS +3.147 ns, placed | run 04 |
| Burst latency at 8 lanes | at most 1,500 cycles | 1,379 cycles (`bench_train_cycles`) | `make test` |
| Power-virus run | under 50,000 cycles | 48,579 cycles | `make test` |
| Size | about 33,000 cells, ceiling 66,000 | 65,019 cells after synthesis | run 04 |
| Core utilization | 53% | 52.6% | run 04 |
| Die | square, 72 pads | 2,822 um square, 72 pads by side as planned | run 04 |
| Scan | full scan, 16 chains | 16 chains of 570 to 571 flops, 9,132 scan flops | run 04 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 faults in 149 lines | run 04 |
| Modes | func, shift, mbist | SDCs for func, mbist, shift and capture; early sign-off passes | CI |
| Four-state start | no control output unknown after reset | all known | `make four-state` |
| Scan shift | every chain | 16 chains flushed, 570 to 571 flops | `make scan-shift` on run 04 |
| Static IR drop | 1.6% at the virus power | not run | none |
| Layers | signals on Metal1 to Metal5 | not routed | none |
| DRC and LVS | clean, no waiver | not run | none |
| MBIST on the final netlist | pass on every SRAM | passes on the RTL (`mbist` run) | `make test` |

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off, together with OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make test`, which runs the lock, design, bench and
mutants checks of `signoff` on the RTL. CI runs `.ci/run`: it checks that the
committed cases are what the model writes, runs `make test`, builds the flow
through placement, checks the constraints of every mode, holds the placed
design to the floorplan and scan targets, shows that the floorplan check
fails on a broken input, runs the early sign-off on the placed database, and
runs the four-state and scan shift simulations with their fault inputs.

| Target | Result |
|---|---|
| `make test` | Sign-off lock, design, bench and mutants |
| `make cases` | Rewrites `tests/cases` from the reference model |
| `make synth` .. `make place` | ORFS synthesis, then the project's stages to `build/flow/8_place.odb` |
| `make repair` | Timing repair on the placed database |
| `make check-floorplan`, `make check-constraints`, `make early` | Floorplan and scan targets, constraints by mode, early sign-off |

`build/` may be a link to a cache folder, and every result rebuilds from
the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes and design review |
| `rtl/` | Verilog, one module per file; `camden` is the top |
| `model/` | Bit-exact reference model and the case generator |
| `tb/` | Self-checking top-level testbench with eight runs |
| `tests/cases/` | Generated stimulus and expectations, and the floorplan fault input |
| `constraints/` | SDC for the func, mbist, shift and capture modes |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table and records |

## Open items

- Timing after the clock tree and global route (run 06: clk_core -2.50 ns,
  clk_link -0.71 ns on the transmit outputs, link tree 0.15 ns over its
  insertion budget), then detailed routing, fill and GDS with seal ring and
  metal fill, whose scripts are written but not yet run.
- The full sign-off run in every mode and corner, including the timing of
  the `capture` mode, IR drop on the virus run, DRC and LVS.
- Mutants: 23 of 30 caught in the draw over all modules, against a bar of
  26; the control draw passes with 17 of 20. The survivors need test-mode
  and protocol-violation runs (`runs/05_mutants.rst`), and the item stands
  in `tb/pending`.
- Coverage and the gate-level MBIST run.
- RTL freeze and the fixed outline.
- The cell count is about twice the plan's estimate, because the kit's
  multipliers are larger than planned. `LANES` stays at 8, the least that
  meets the burst latency.

## Own checks

Beyond `signoff`, the project runs its own checks of what the
specification lists. `make check-floorplan` holds the placed design to the
utilization, macro rows, halos, blockages, pad sides, supply pads, band
density, scan chains and TopMetal2 spacing. `make four-state` runs the RTL
in Icarus from an all-X start and requires every control output and
`tx_data` to be known during and after the power-up reset. `make
scan-shift` flushes a pattern through all 16 chains of the placed netlist
in test mode. Each has a `-fault` target that must see it fail on a broken
input, and CI runs all of them.
