# Sennar-DRP

Sennar-DRP is the deformable region-of-interest pooling engine of an automotive detection NPU.
It takes region boxes and per-bin offsets on a 64-bit stream, fetches 16x16 tiles of an INT8
feature map over a 128-bit AXI4 read port, and returns 7x7 pooled INT8 features on a 128-bit
stream. The block `sennar_drp` is one flat hardened block in ASAP7 at 938 ps (1.066 GHz) with
about 50,000 standard cells and 13 SRAM macros, on a 324.0 x 81.0 um die. The NPU carries two
copies.

![routed layout, cells coloured by unit](runs/layout.png)

**Status: release 1.0 signed off; release 1.1 in progress, not signed off.** Release 1.0 is
commit b984136. One `make signoff` in a clean clone of the repository gave every stage,
the GDS and the hand-off folder, and `signoff run signoff/sennar_drp.toml` on its database gave
SIGNOFF PASS, with the project's own scripts passing on the same database (runs/r21_eco_rounds.rst).
The clone was made at commit 52544a4 and pulled to commit f5cd48b during the routing stage, before
the ECO's route; the commits between them changed only the ECO route's repair rounds, which no
earlier stage reads. That run failed only on the pending rows of the clock slew, which nothing
failed under any more. With the rows removed (commit c838011) and the clone pulled to commit
096ae42, `make signoff` in the same clone (every stage kept by the digest of its inputs),
`signoff run signoff/sennar_drp.toml --record` and `signoff run signoff/sennar_drp.toml --release`
all gave SIGNOFF PASS on the same database. A later `make signoff` of b984136 in a fresh clone with
an empty build folder ran uninterrupted in 3 h 0 min 29 s at 8 threads with SIGNOFF PASS (28
passed) and the same figures; its logs are not kept. The table below comes from the r21 database
unless the run column names another.

Release 1.1 (doc/release.rst) changes the flow only: scan chains ordered by clock leaf, the kit's
hold buffers, hold margins set by stage from the measured estimate-to-extraction gap, the tree's
delay cells as BUFx2 ahead of the branch drivers, the ECO's port budgets, setup, hold and slew repair
on its own extraction, and timing models with early and late arcs. It is not signed off. Its latest
full run, r29 (`make signoff THREADS=10` in a clean clone of commit 0477eb6 with an empty build
folder, uninterrupted, 2 h 53 min 25 s), passed every sign-off check but electrical (4 pins 2.9 to 5.3 ps over the
320 ps slew limit at SS) and record (runs/signoff.csv still holds 1.0's figures), and the clock
report missed the skew and insertion targets. The head fixes both misses (commits 36a2765 and 26edeae, shown on
replays of the ECO stage and one repair round, runs/r28_release_1_1.rst and runs/r29_release_1_1.rst);
no full run of the head exists yet. These figures come from r29 unless marked r28 (commit 4828c22):

| release 1.1 target | 1.0 (r21) | 1.1 run | status |
|---|---|---|---|
| hold buffers at most 3,000 | 10,883 | 1,264 | met in r29 |
| instances without fill, decap, taps and endcaps at most 57,000 | 64,898 | 55,497 | met in r29 |
| standard-cell power at full load at TT at most 27.3 mW | 28.73 mW | 25.36 mW (idle 7.1%, quarter 32.2%) | met in r29 |
| setup at SS at least +15 ps, hold at FF at least +5 ps | +19.6, +9.9 ps | +23.2, +8.1 ps (sign-off) | met in r29 |
| clock skew 60 ps and insertion 450 ps at SS | 42.6, 417.6 ps | 82.9, 450.1 ps | both missed in r29 (26 registers of one split leaf 27 ps late); cause fixed in 36a2765, not yet run |
| worst clock pin slew at most 57 ps at TT and FF | 59.7, 59.9 ps | 49.1, 49.4 ps | met in r29 |
| SIGNOFF PASS | PASS | FAIL: electrical (4 pins), record | cause of the 4 pins fixed in 26edeae, not yet run |
| timing models no more optimistic than flat timing | 23 of 44 arcs over at SS | 0 of 44 (r23, on the r21 database) | met on r21's database; not run on a 1.1 database |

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
database: slack in every mode at SS, TT and FF, clocks, electrical, ir and drc among the rest, with
no pending row then (signoff/pending is empty again, since the delay cells met the 1.1 power target in r28). The project's own
scripts pass on the same database, the clock report's
skew and insertion targets at SS included. `make port-paths` reports the worst setup and hold path
of each interface at SS and FF, `make handoff-compare` the timing models against flat timing, and
`make ir-maps` and `make maps` draw the drop maps and the bank-row pictures in runs/ (r21). The
partial-sum macros' idle enables in the workload's power window are explained: the workload's
slices have one group each, which never uses the macros (r18). For release 1.1 these have landed:
the hold buffer breakdown of release 1.0 and the estimate-to-extraction gap by stage (r22), the
chains ordered by clock leaf, the hold buffers and margins by stage (881 hold buffers at the clock
tree against 5,416, and 2,265 in all against 10,883, r24), the clock leaf split that took the worst
clock pin slew to 49.5 ps at TT (r24), the ECO's port budgets on the extraction and its setup repair
(r24), timing models with early and late arcs that `make handoff-compare` holds within 1 ps of flat
timing in both directions (r23), the tree's delay cells as BUFx2 ahead of the branch drivers
(full-load standard-cell power 25.39 mW in r28, r26), a straddling-load power row (`scripts/power/run.sh`) and the count
of deck windows that several draws cover (`scripts/drc_windows.py`).

Open, and weaknesses:

- Release 1.1 is not signed off. r29 (0477eb6) failed sign-off on 4 slew pins and on the record,
  and its clock report on skew (r29_release_1_1). The head's fixes for both were run only on
  replays of single stages. Still to do: one uninterrupted `make signoff` of the final commit from
  an empty build folder, a `--record` run on its database (the record check fails on any 1.1
  database until then), a second uninterrupted run of the commit that carries the record,
  `--release`, `make handoff-compare` on a 1.1 database, and the 1.1 figures of the integration
  notes and the layout picture.
- DRT-1231 (a pin without access point) stops an incremental detailed route of the ECO route's
  result on the SE pin of a register that nothing touched (r25, r29 round 1). Its cause is not
  known; the round is then run again with every signal net routed from its guide, which routed
  clean each time (r27, r28, r29).
- Each repair round that adds nothing still routes again (rounds 5 and 6 of r29, about 5 minutes
  each).
- Release 1.0's own weaknesses stand for its database: clock pin slew 59.7 ps at TT against 60 ps,
  10,883 hold buffers, and timing models 7.5 to 13.1 ps optimistic for hold at FF (r17, r21). Hold
  at FF is +9.9 ps there, and the last repair round mended one endpoint that the round before had
  left at -0.7 ps on the flow's extraction.
- The deck runs on 60 of the die's 297 windows a draw. On the r21 database the default draw and
  seeds 2 and 3 cover 127 of the 297 windows together (`scripts/drc_windows.py`), with 0 judged
  markers. On the database of r28, a 1.1 run that is not signed off, the same three draws cover
  127 of 297 too, with 0 judged markers (r28_release_1_1).
- The straddling-load power row (regions 30 to 36 of the regions case) is lighter than full load
  (19.13 mW of standard cells on r21, 18.65 mW on r24, 16.28 mW on r28), because the locked bench runs only its own
  cases. The partial-sum macros' Liberty power is per clock edge whatever the enables, so their
  47.4 mW (all macros) changes little. No true upper figure was measured.
- The hand-off models' late arcs carry a 2 ps guard band for a 4 fF difference between the writing
  session and `sta` on the m_axi_rready port net, whose cause was not found (r23).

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
sign-off's results. It took 3 h 3 min 37 s on 8 threads from a clean clone in r21 (routing
55 min 8 s, the ECO's route and its repair rounds 62 min 17 s); with the fewer hold buffers of r24
the stages and sign-off took about 1 h 36 min (routing 22 min 7 s, the ECO's route and rounds
35 min 48 s). It runs outside CI. `make port-paths` writes the table of
port paths by interface. `.ci/run` took 13 min 12 s on a clean clone of commit 26edeae with 6 threads and an empty home folder. r29 (`make signoff THREADS=10`, 0477eb6) took 2 h 53 min 25 s from a clean clone, its ECO repair rounds included.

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
