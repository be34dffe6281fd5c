# Sennar-DRP

Sennar-DRP is the deformable region-of-interest pooling engine of an automotive detection NPU.
It takes region boxes and per-bin offsets on a 64-bit stream, fetches 16x16 tiles of an INT8
feature map over a 128-bit AXI4 read port, and returns 7x7 pooled INT8 features on a 128-bit
stream. The block `sennar_drp` is one flat hardened block in ASAP7 at 938 ps (1.066 GHz) with
about 50,000 standard cells and 13 SRAM macros, on a 324.0 x 81.0 um die. The NPU carries two
copies.

![routed layout, cells coloured by unit](runs/layout.png)

**Status: signed off.** One `make signoff` in a clean clone of the repository gave every stage,
the GDS and the hand-off folder, and `signoff run signoff/sennar_drp.toml` on its database gave
SIGNOFF PASS, with the project's own scripts passing on the same database (runs/r21_eco_rounds.rst).
The clone was made at commit 52544a4 and pulled to commit f5cd48b during the routing stage, before
the ECO's route; the commits between them changed only the ECO route's repair rounds, which no
earlier stage reads. That run failed only on the pending rows of the clock slew, which nothing
failed under any more. With the rows removed (commit c838011) and the clone pulled to commit
096ae42, `make signoff` in the same clone (every stage kept by the digest of its inputs),
`signoff run signoff/sennar_drp.toml --record` and `signoff run signoff/sennar_drp.toml --release`
all gave SIGNOFF PASS on the same database. The figures below come from that database (r21)
unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 256-channel one-tile region | at most 6,272 cycles at 8 lanes | 6,272 cycles, 8 lanes | signoff `bench` |
| clock | 938 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | setup +19.6 ps at SS, hold +9.9 ps at FF (worst of SS, TT, FF), every mode | signoff `slack`, r21 |
| clock tree | project targets: skew 60 ps, insertion 450 ps at SS; sign-off: clock pin slew 60 ps at TT, port registers within 46.9 ps of the mean | 374.9 to 417.6 ps at SS, skew 42.6 ps; clock pin slew 59.7 ps at TT (0 of 7,092 pins over); port registers within 19.1 / 19.9 / 21.5 ps of the mean at SS / TT / FF | signoff `clocks`, `scripts/clock_report.tcl`, r21 |
| cells as placed | about 50,000 (ceiling 100,000) | 64,898 instances without fill, decap, taps and endcaps (13 of them SRAMs): 48,092 from synthesis, 214 ties, 375 port buffers, 3,744 repair buffers and clones, 1,577 clock tree, 10,883 hold buffers | `scripts/count_instances.tcl`, r21 |
| outline | 4:1 at 53% utilization, fixed at RTL freeze | 324.0 x 81.0 um (4.00), 26,244 um2, 53.04% | signoff `goals`, r09 |
| edges and layers | AXI south, regions, clock and test west, pooled output east; M1 to M7 signal, M8 and M9 power | as specified | `scripts/check_floorplan.tcl`, `scripts/check_abstract.py`, signoff `routing` |
| static IR drop | 3% at 1.25 times full load (2.4% per rail at full load) | 2.22% (VDD), 1.94% (VSS) | signoff `ir`, r21 |
| DRC | no class of error beyond a stock block's | 0 judged markers on the default draw and on seeds 2 and 3, 60 of 297 windows each | signoff `drc`, r21 |
| SLVT share | at most 32% of instances | 9.5% | `scripts/check_cells.tcl`, r21 |
| flops behind clock gates | at least 90% | 93.6% | `scripts/check_cells.tcl`, r21 |
| idle and quarter-load power | at most 15% and 40% of full load | 8.3% and 33.1% of 28.73 mW (standard cells at TT) | `scripts/power/run.sh`, r21 |
| memory BIST | passes on every macro in final-netlist simulation | passes | signoff `gatesim` |
| scan chains | 16, about equal, shifted in simulation | 16 chains of 443 to 444 flops; shift simulation passes on the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift/run.sh` |
| four-state reset | no control output unknown after reset | passes on the final netlist | `scripts/reset_x/run.sh` |
| coverage | 90% of lines and branches | 99.4% lines, 98.9% branches | signoff `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 19 of 20, 1 survivor | signoff `mutants`, runs/r05_mutants.rst |

## What is closed and what is open

Closed: the specification with its review table, the reference model, the RTL of every unit,
the self-checking testbench (12 runs), coverage and mutants in CI, the constraints of the three
modes, synthesis, the 4:1 floorplan, scan, power grid, placement, the clock tree balanced on the
timer's arrivals (r13) and built of SLVT cells (r18), routing with margins set from the measured
estimate-to-extraction gap (r14), the ECO with hold buffers, its route in a process of its own
(r19), and the slew and hold repair rounds on the extraction of that route (r20, r21), fill, the
stream and the hand-off folder (`make handoff`, r17). Every class of sign-off passes on the r21
database: slack in every mode at SS, TT and FF, clocks, electrical, ir and drc among the rest, and
signoff/pending is empty. The project's own scripts pass on the same database, the clock report's
skew and insertion targets at SS included. `make port-paths` reports the worst setup and hold path
of each interface at SS and FF, `make handoff-compare` the timing models against flat timing, and
`make ir-maps` and `make maps` draw the drop maps and the bank-row pictures in runs/ (r21). The
partial-sum macros' idle enables in the workload's power window are explained: the workload's
slices have one group each, which never uses the macros (r18).

Open, and weaknesses:

- The clock pin slew at TT passes with 0.3 ps to spare (59.7 ps against 60 ps at
  u_fill.beat_data[106], on clknet_delay_422). Any change near that net can break it.
- Hold at FF is +9.9 ps. The last repair round mended one endpoint that the round before had left
  at -0.7 ps on the flow's extraction; the flow does not report which check that was in sign-off.
- The clean clone of r21 was pulled to later commits twice during its run (before the ECO's route,
  and before the second `make signoff`); the commits changed only the ECO's repair rounds, the
  pending list and the drop-map script. An uninterrupted `make signoff` of a single commit from an
  empty build folder with SIGNOFF PASS was not run.
- 10,883 hold buffers, 17% of the cells, mostly on scan hops between clock branches. Ordering the
  chains by clock leaf is not done (r16).
- The deck runs on 60 of the die's 297 windows a draw. On the r21 database it passed with 0
  judged markers on the default draw and on seeds 2 and 3, but how many windows the three draws
  cover together is not reported.
- The timing models put the minimum clock-to-output 7.5 to 13.1 ps later than flat timing at FF,
  so hold on the block's outputs reads optimistic by that much at the NPU level (r17, r21).
- The full-load power has no dynamic power of the partial-sum macros, because the sustained
  workload never enables them. A workload of straddling regions would draw more. It was not
  measured (r18).

Mutant 101 (the packer's `pair[0]` inverted on its idle hold path) survives. It changes no output
in any cycle, argued in runs/r05_mutants.rst and shown by a lockstep simulation on the 12 bench
stimuli.

The grid-only drop at the floorplan is solved by the project's own script
(`flow/scripts/grid_drop.py`) on the resistor network that OpenROAD writes, because OpenROAD's
`analyze_power_grid` gave node voltages below ground on this grid. It counts only the
specification's macro figures and no cells, so it shows that the grid is connected and fed, not the
sign-off drop (0.20% on the current grid against sign-off's 2.22% in r21).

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
and quarter-load power script, a comparison of the committed bump sources with the ones the
floorplan gives, the clock report at SS, TT and FF, and the instance count. `make handoff` builds
the hand-off folder, `make maps` the bank-row pictures and `make ir-maps` the drop maps from
sign-off's results. It took 3 h 3 min 37 s on 8 threads from a clean clone in r21 (routing
55 min 8 s, the ECO's route and its repair rounds 62 min 17 s) and runs outside CI. `make port-paths` writes the table of
port paths by interface. `.ci/run` took 17 min 20 s on a clean clone of commit 25e320d with 6 threads and an empty home folder.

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
