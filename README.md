# Sennar-DRP

Sennar-DRP is the deformable region-of-interest pooling engine of an automotive detection NPU.
It takes region boxes and per-bin offsets on a 64-bit stream, fetches 16x16 tiles of an INT8
feature map over a 128-bit AXI4 read port, and returns 7x7 pooled INT8 features on a 128-bit
stream. The block `sennar_drp` is one flat hardened block in ASAP7 at 938 ps (1.066 GHz) with
about 50,000 standard cells and 13 SRAM macros. The NPU carries two copies.

![routed layout, cells coloured by unit](runs/layout.png)

**Status: not signed off.** `make signoff` ran once without interruption in a fresh clone at
commit 9bfb6cb, from synthesis to GDS, the hand-off views, the sign-off command in every mode and
the project's own scripts, in 163 minutes (runs/r11_uninterrupted_pass.rst). Its figures equal
those of the first full pass at 3024499 (runs/r10_first_full_pass.rst). Sign-off's verdict is
OPEN: 22 checks pass, and slack, clocks, electrical, ir, drc and record are open. The table below
gives the figures of that run.

The power grid, tie cells, slew margin and port registers were then reworked, and the new flow at
commit ce0f1ee was run from the floorplan to GDS with the synthesis kept, and signed off
(runs/r12_power_grid.rst). There ir and drc pass, and slack, clocks and electrical stay open with
the figures marked (r12) in the table. That run was resumed from synthesis and its own scripts were
not run, so the uninterrupted run above is still the reference for them.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 256-channel one-tile region | at most 6,272 cycles at 8 lanes | 6,272 cycles, 8 lanes | signoff `bench` |
| clock | 938 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | setup -9.3 ps (20 endpoints), hold -11.8 ps at FF (215 endpoints), missed; shift setup +6.5 ns. (r12) setup -49.9 ps (55 endpoints), hold -2.3 ps at FF (12 endpoints), missed | signoff `slack` |
| cells as placed | about 50,000 (ceiling 100,000) | 63,183 instances without fill, decap and taps (48,056 logic cells) | signoff `placement`, `scripts/check_cells.tcl` |
| clock tree | none stated | latency 576 ps, skew 157 ps at SS; slew 91.1 ps at 8 pins (sign-off's bar 60 ps). (r12) latency 578 ps, skew 180 ps, slew 62.2 ps at 4 pins, port skew 67.0 ps at 8 registers | signoff `clocks` |
| outline | 4:1 at 53% utilization, fixed at RTL freeze | 320.112 x 82.080 um (3.9:1), 52.97% at the floorplan | runs/r09_rtl_freeze.rst |
| edges and layers | AXI south, regions, clock and test west, pooled output east; M1 to M7 signal, M8 and M9 power | as specified | `scripts/check_floorplan.tcl`, signoff `routing` |
| static IR drop | 2.4% per rail at the workload's power | 4.83% (VDD), 4.22% (VSS), missed. (r12) 2.31% on the worst rail, pass | signoff `ir` |
| DRC | no class of error beyond a stock block's | 477 judged markers in three power-grid rules, missed. (r12) 0 judged markers in 60 of 297 windows, pass | signoff `drc` |
| SLVT share | at most 32% of instances | 9.1% | `scripts/check_cells.tcl` |
| flops behind clock gates | at least 90% | 93.6% | `scripts/check_cells.tcl` |
| idle and quarter-load power | at most 15% and 40% of full load | 7.3% and 32.2% of 25.8 mW (standard cells at TT) | `scripts/power/run.sh` |
| memory BIST | passes on every macro in final-netlist simulation | passes | signoff `gatesim` |
| scan chains | 16, about equal, shifted in simulation | 16 chains of 443 to 444 flops; shift simulation passes on the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift/run.sh` |
| four-state reset | no control output unknown after reset | passes on the final netlist | `scripts/reset_x/run.sh` |
| coverage | 90% of lines and branches | 99.4% lines, 98.9% branches | signoff `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 19 of 20, 2 survivors | signoff `mutants`, runs/r05_mutants.rst |

## What is closed and what is open

Closed: the specification with its review table, the reference model, the RTL of every unit,
the self-checking testbench (12 runs, all passing), coverage and mutants in CI, the constraints
of the three modes, synthesis, floorplan, scan flop swap, power grid, placement, scan stitching
(checked in CI), the clock tree with the SRAM clock pins on the register tree and each coarse
gate's enable flop beside it, routing, the ECO stage, fill, the GDS stage, the hand-off view
targets, the scan shift simulation, the idle and quarter-load power script, and the RTL freeze
with its outline (runs/r09_rtl_freeze.rst).

Open, each listed in signoff/pending with its figure and cause (figures of the reworked flow,
runs/r12_power_grid.rst):

- setup -49.9 ps at SS on region-stream inputs into the front end's pin slice, whose paths carry
  many hold buffers, and hold -2.3 ps at FF on 12 endpoints;
- clock slew 62.2 ps at 4 register clock pins, 4 clock-tree pins over the 320 ps slew limit, and
  8 port registers clocked up to 67 ps before the mean;
- the sign-off record (runs/signoff.csv), written by the first run that passes the rest.

Mutant 101 (the packer's `pair[0]` inverted on its idle hold path) survives. It changes no output
in any cycle, argued in runs/r05_mutants.rst and shown by a lockstep simulation on the 12 bench
stimuli, and sign-off's own proof of it ran out of time. The layout picture is from the first pass.

The coarse gates sit at the centre of their units, each with its enable flop beside it, and not
at the clock root as the plan had them. Held at the root they made the tree 80 ps longer and hold
repair failed (runs/r08_clock_tree_root.rst).

The grid-only drop at the floorplan is solved by the project's own script
(`flow/scripts/grid_drop.py`) on the resistor network that OpenROAD writes, because OpenROAD's
`analyze_power_grid` gave node voltages below ground on this grid. It counts only the
specification's macro figures and no cells, so it shows that the grid is connected and fed, not the
sign-off drop. It read 0.86% on the first pass's grid, where sign-off's `ir` check read 4.83%, and
reads 0.24% on the new grid.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
Yosys with read_slang, Verilator 5, Icarus Verilog, Python 3, and KLayout's Python module (the
interpreter in `$PYTHON_EXE` carries it) for the GDS stage.

## Test command

```
make ci
```

This runs `signoff run signoff/sennar_drp.toml --only lock,design,bench,coverage,mutants`, the
model's own checks and a regeneration of the bench cases, synthesis and the flow through placement
and scan stitching, the floorplan, pin and chain check, the Vt and gated-flop check, the
four-state reset simulation, and `signoff run --early` on the placed database. `.ci/run` calls it.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs
`signoff run signoff/sennar_drp.toml` and then the project's own scripts: the four-state reset
simulation of the final netlist, the floorplan, pin, macro and chain check and the Vt and
gated-flop check on the final database, the scan shift simulation through every chain, the idle
and quarter-load power script, and a comparison of the committed bump sources with the ones the
floorplan gives. It takes about three hours on 8 threads and runs outside CI.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | RTL, one module per file, top `sennar_drp` |
| `models/` | simulation models of the three SRAM macros and the clock gate cell |
| `tb/` | self-checking testbench `sennar_drp_tb` |
| `model/` | reference model and the generator of the bench's cases |
| `tests/cases/` | generated bench inputs and expected outputs |
| `constraints/` | SDC for the modes `func`, `shift`, `mbist` and the flow's repair SDC |
| `flow/` | ORFS synthesis set-up and the project's own OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit interfaces, integration notes, design review |
| `runs/` | table of runs, run records, layout picture and report excerpts |

The build folder is `build/`. Every stage writes its database there and is redone only when the
content of its inputs changes, so `make signoff` after a change rebuilds from the first stage that
the change touches.
