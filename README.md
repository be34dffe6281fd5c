# Sennar-DRP

Sennar-DRP is the deformable region-of-interest pooling engine of an automotive detection NPU.
It takes region boxes and per-bin offsets on a 64-bit stream, fetches 16x16 tiles of an INT8
feature map over a 128-bit AXI4 read port, and returns 7x7 pooled INT8 features on a 128-bit
stream. The block `sennar_drp` is one flat hardened block in ASAP7 at 938 ps (1.066 GHz) with
about 50,000 standard cells and 13 SRAM macros, on a 324.0 x 81.0 um die. The NPU carries two
copies.

![routed layout, cells coloured by unit](runs/layout.png)

**Status: release 1.1 signed off at commit eb4bb81; release 1.0 signed off at commit b984136.**
Release 1.1 (doc/release.rst) changes the flow only: scan chains ordered by clock leaf, the kit's
hold buffers, hold margins set by stage from the measured estimate-to-extraction gap, the tree's
delay cells as BUFx2 ahead of the branch drivers, the ECO's port budgets, setup, hold and slew
repair on its own extraction, and timing models with early and late arcs. Its release run, r31,
was `make signoff THREADS=12` in a clean clone of eb4bb81 with an empty build folder and an empty
HOME. It ran uninterrupted in 1 h 31 min 10 s, gave SIGNOFF PASS (29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults), and the project's own scripts passed on the same database
(runs/r31_release_1_1.rst). On that database `--record` wrote runs/signoff.csv unchanged,
`--release` passed, and `make handoff-compare` passed at SS and FF. Every figure below comes
from r31 unless its row names another run. Release 1.0 (commit b984136) was signed off on the r21
database, and doc/release.rst keeps its figures beside those of 1.1.

| release 1.1 target | 1.0 (r21) | 1.1 (r31) | status |
|---|---|---|---|
| hold buffers at most 3,000 | 10,883 | 1,249 | met |
| instances without fill, decap, taps and endcaps at most 57,000 | 64,898 | 55,406 | met |
| standard-cell power at full load at TT at most 27.3 mW | 28.73 mW | 25.36 mW (idle 7.1%, quarter 32.2%) | met |
| setup at SS at least +15 ps, hold at FF at least +5 ps, every mode | +19.6, +9.9 ps | +23.9, +8.1 ps (sign-off) | met |
| clock skew 60 ps and insertion 450 ps at SS | 42.6, 417.6 ps | 59.2, 425.8 ps | met |
| worst clock pin slew at most 57 ps at TT and FF | 59.7, 59.9 ps | 51.1, 51.1 ps | met |
| SIGNOFF PASS | PASS | PASS, and `--release` passes | met |
| timing models no more optimistic than flat timing | 23 of 44 arcs over at SS | 0 of 44 at SS and at FF | met |

| target | specification | measured | run |
|---|---|---|---|
| throughput, 256-channel one-tile region | at most 6,272 cycles at 8 lanes | 6,272 cycles, 8 lanes | signoff `bench` |
| clock | 938 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | setup +23.9 ps at SS, hold +8.1 ps at FF (worst of SS, TT, FF), every mode | signoff `slack` |
| clock tree | project targets: skew 60 ps, insertion 450 ps at SS; sign-off: clock pin slew 60 ps at TT, port registers within 46.9 ps of the mean | 366.6 to 425.8 ps at SS, skew 59.2 ps; clock pin slew 51.1 ps at TT and FF (0 of 7,092 pins over); port registers within 29.9 / 29.7 / 30.9 ps of the mean at SS / TT / FF | signoff `clocks`, `scripts/clock_report.tcl` |
| cells as placed | about 50,000 (ceiling 100,000) | 55,406 instances without fill, decap, taps and endcaps (13 of them SRAMs): 48,105 from synthesis, 214 ties, 375 port buffers, 3,726 repair buffers and clones, 1,737 clock tree, 1,249 hold buffers | `scripts/count_instances.tcl` |
| outline | 4:1 at 53% utilization, fixed at RTL freeze | 324.0 x 81.0 um (4.00), 26,244 um2, 53.04% | signoff `goals`, r09 |
| edges and layers | AXI south, regions, clock and test west, pooled output east; M1 to M7 signal, M8 and M9 power | as specified | `scripts/check_floorplan.tcl`, `scripts/check_abstract.py`, signoff `routing` |
| static IR drop | 3% at 1.25 times full load (2.4% per rail at full load) | 2.19% (VDD), 1.91% (VSS) | signoff `ir` |
| DRC | no class of error beyond a stock block's | 0 judged markers on the default draw and on seeds 2 and 3, 60 of 297 windows each, 128 of 297 together | signoff `drc`, `scripts/drc_windows.py` |
| SLVT share | at most 32% of instances | 11.0% | `scripts/check_cells.tcl` |
| flops behind clock gates | at least 90% | 93.6% | `scripts/check_cells.tcl` |
| idle and quarter-load power | at most 15% and 40% of full load | 7.1% and 32.2% of 25.36 mW (standard cells at TT) | `scripts/power/run.sh` |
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
(r19), the slew and hold repair rounds on the extraction of that route (r20, r21), fill, the
stream and the hand-off folder (`make handoff`, r17). Release 1.0 was signed off on the r21
database. For release 1.1 these have landed and passed in r31: the hold buffer breakdown of
release 1.0 and the estimate-to-extraction gap by stage (r22), the chains ordered by clock leaf
(6,253 of the 7,076 hops on one leaf, against 2,553), the kit's hold buffers and the hold margins
by stage (r24), timing models with early and late arcs that `make handoff-compare` holds within
1 ps of flat timing in both directions (r23), the tree's delay cells as BUFx2 ahead of the branch
drivers (r26), the ECO's clock leaf split fed by a copy of its delay cell, and repair rounds that
buffer every slew violator beside its driver and route incrementally (r29, r30), the
straddling-load power row (`scripts/power/run.sh`) and the count of deck windows that several
draws cover (`scripts/drc_windows.py`). signoff/pending is empty. `make port-paths` reports the
worst setup and hold path of each interface at SS and FF, and `make ir-maps` and `make maps` draw
the drop maps and the bank-row pictures in runs/.

Open, and weaknesses:

- DRT-1231 (a pin without access point) stopped an incremental detailed route of the ECO route's
  result on the SE pin of a register that nothing touched (r25, r29 round 1). Its cause is not
  known. The round is then run again with every signal net routed from its guide, which routed
  clean each time (r27, r28, r29). r30 and r31 did not meet it.
- A repair round that adds nothing still routes again (about 5 minutes).
- The clock report reads a worst clock pin slew of 64.9 ps at SS on the rclk pin of a partial-sum
  SRAM. The targets are set at TT and FF (51.1 ps), and none at SS.
- The port registers lie up to 30.9 ps from the mean arrival (21.5 ps in 1.0), within sign-off's
  46.9 ps.
- The deck runs on 60 of the die's 297 windows a draw. The default draw and seeds 2 and 3 cover
  128 of the 297 windows together on the 1.1 database, with 0 judged markers.
- The straddling-load power row (regions 30 to 36 of the regions case) is lighter than full load
  (16.26 mW of standard cells in r31), because the locked bench runs only its own cases. The
  partial-sum macros' Liberty power is per clock edge whatever the enables, so their 47.4 mW (all
  macros) changes little. No true upper figure was measured.
- The hand-off models' late arcs carry a 2 ps guard band for a 4 fF difference between the writing
  session and `sta` on the m_axi_rready port net, whose cause was not found (r23).
- Release 1.0's own weaknesses stand for its database: clock pin slew 59.7 ps at TT against 60 ps,
  10,883 hold buffers, and timing models 7.5 to 13.1 ps optimistic for hold at FF (r17, r21).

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
gated-flop check on the final database, the scan shift simulation through every chain, the idle,
quarter-load and straddling-load power script, a comparison of the committed bump sources with the ones the
floorplan gives, the clock report at SS, TT and FF, and the instance count. `make handoff` builds
the hand-off folder, `make maps` the bank-row pictures and `make ir-maps` the drop maps from
sign-off's results. In r31 it took 1 h 31 min 10 s on 12 threads from a clean clone of
eb4bb81 with an empty build folder (routing 15 min 51 s, the ECO stage with its route and two
repair rounds 25 min 42 s, sign-off 13 min 10 s). It runs outside CI. `make port-paths` writes the
table of port paths by interface. `.ci/run` took 12 min 43 s (8 threads, the default) on a clean clone of commit d917929
with an empty home folder.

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
