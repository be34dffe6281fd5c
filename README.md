# Sennar-DRP

Sennar-DRP is the deformable region-of-interest pooling engine of an automotive detection NPU.
It takes region boxes and per-bin offsets on a 64-bit stream, fetches 16x16 tiles of an INT8
feature map over a 128-bit AXI4 read port, and returns 7x7 pooled INT8 features on a 128-bit
stream. The block `sennar_drp` is one flat hardened block in ASAP7 at 938 ps (1.066 GHz) with
about 50,000 standard cells and 13 SRAM macros. The NPU carries two copies.

![routed trial, cells coloured by unit](runs/layout.png)

**Status: not signed off.** The flow now runs from synthesis through scan stitching, clock tree,
routing, ECO, fill and GDS to the hand-off views, and `make signoff` runs the sign-off command and
the project's own scripts after it. The first full pass is recorded in runs/r10_first_full_pass.rst.
The routed trial is a database of the same RTL, routed before the last fixes, which went through
the whole sign-off command and the project's scripts (runs/r10_first_full_pass.rst). Figures below
name their run.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 256-channel one-tile region | at most 6,272 cycles at 8 lanes | 6,272 cycles, 8 lanes | bench `workload`, signoff `bench` |
| clock | 938 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | setup -23.1 ps (9 endpoints), hold -14.0 ps at FF (7 endpoints), shift setup +6.5 ns | signoff `slack` on the routed trial, runs/r10_first_full_pass.rst |
| cells as placed | about 50,000 (ceiling 100,000) | 62,719 instances without fill, decap and taps on the routed trial (48,056 logic cells) | signoff `placement` on the routed trial |
| clock tree | none stated | latency 584 ps, skew 115 ps at SS; slew 84.5 ps at 8 pins (sign-off's bar 60 ps) | signoff `clocks` on the routed trial |
| DRC | no class of error beyond a stock block's | 22,024 judged markers on 60 of 297 windows, missed | signoff `drc` on the routed trial |
| outline | 4:1 at 53% utilization, fixed at RTL freeze | 320.112 x 82.080 um (3.9:1), 52.97% | runs/r09_rtl_freeze.rst |
| static IR drop | 2.4% per rail at the workload's power | 4.83% (VDD), 4.22% (VSS), missed | signoff `ir` on the routed trial |
| SLVT share | at most 32% of instances | 7.9% on the routed trial | `scripts/check_cells.tcl`, runs/r10_first_full_pass.rst |
| flops behind clock gates | at least 90% | 93.6% on the routed trial | `scripts/check_cells.tcl`, runs/r10_first_full_pass.rst |
| idle and quarter-load power | at most 15% and 40% of full load | 6.9% and 31.9% of 8.15 mW | `scripts/power/run.sh` on the routed trial |
| memory BIST | passes on every macro in final-netlist simulation | passes on the routed trial's netlist | signoff `gatesim` on the routed trial |
| scan chains | 16, about equal | 16 chains of 443 to 444 flops; shift simulation passes on the routed trial's netlist | `make check`, `scripts/scan_shift/run.sh` |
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

Open, each listed in signoff/pending with its figure and cause:

- timing after routing: setup -23.1 ps and hold -14.0 ps on the routed trial, 96 pins over the
  slew limit and 8 clock pins over the clock slew bar;
- the power grid: static drop 4.83% against 2.4%, and pad-wide M9 straps and M5 to M8 via stacks
  that break the deck's M9 and M6 maximum width rules;
- routing and DRC faults: minimum area from patches that extraction dropped (fixed in the flow,
  not yet confirmed by a run) and corner spacing on M2 to M7;
- the sign-off record (runs/signoff.csv), written by the first run that passes the rest;
- `make signoff` from a clean checkout to its end: the run in a fresh clone reached global routing
  with the current flow, and its results are not yet in.

The coarse gates sit at the centre of their units, each with its enable flop beside it, and not
at the clock root as the plan had them. Held at the root they made the tree 80 ps longer and hold
repair failed (runs/r08_clock_tree_root.rst).

The grid-only drop at the floorplan is solved by the project's own script
(`flow/scripts/grid_drop.py`) on the resistor network that OpenROAD writes, because OpenROAD's
`analyze_power_grid` gave node voltages below ground on this grid. It is a floorplan estimate,
not a sign-off check. Sign-off's `ir` check is the judgement once the design is routed.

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
