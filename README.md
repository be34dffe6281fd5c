# Sennar-DRP

Sennar-DRP is the deformable region-of-interest pooling engine of an automotive detection NPU.
It takes region boxes and per-bin offsets on a 64-bit stream, fetches 16x16 tiles of an INT8
feature map over a 128-bit AXI4 read port, and returns 7x7 pooled INT8 features on a 128-bit
stream. The block `sennar_drp` is one flat hardened block in ASAP7 at 938 ps (1.066 GHz) with
about 50,000 standard cells and 13 SRAM macros, on a 324.0 x 81.0 um die. The NPU carries two
copies.

![routed layout, cells coloured by unit](runs/layout.png)

**Status: not signed off at this commit.** The last SIGNOFF PASS is the closure run
(runs/r16_closure.rst, runs/signoff.csv), built with the scripts of commit 3a8b53e and a clock tree
of LVT buffers. The flow now repairs slew on the extraction of the ECO's own route
(runs/r20_slew_repair.rst). One `make signoff` in a clean clone of commit 64c6d66, pulled to
commit b5b675d before the ECO's route (the later commits changed only that stage), gave SIGNOFF
FAIL with only `clocks` failing: 12 register clock pins over sign-off's 60 ps clock slew at TT,
worst 86.7 ps, on clock nets that the repair's detailed route had to route again. Slew,
capacitance, slack, ir, drc and the other checks passed. The table gives the figures of the
signed-off closure run, with those of r19 and r20 where they have them.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 256-channel one-tile region | at most 6,272 cycles at 8 lanes | 6,272 cycles, 8 lanes | signoff `bench` |
| clock | 938 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | setup +13.5 ps at SS, hold +9.2 ps at FF (worst of SS, TT, FF), every mode (r16); r19: setup +21.4 ps, hold +10.0 ps; r20: setup +22.8 ps, hold +3.3 ps | signoff `slack`, r16, r19, r20 |
| clock tree | project targets: skew 60 ps, insertion 450 ps at SS | closure run: skew 57.4 ps, latest clock pin 484.7 ps at SS, over the project's 450 ps (r13); clock pin slew 54.9 ps at TT; port registers within 23.4 ps of the mean. SLVT tree, final database of r19: 373.9 to 416.3 ps at SS, skew 42.3 ps, clock pin slew 57.1 ps at TT; r20: 373.4 to 415.1 ps at SS, skew 41.7 ps, clock pin slew 86.7 ps at TT on 12 pins, over sign-off's 60 ps | signoff `clocks`, `scripts/clock_report.tcl`, r13, r19, r20 |
| cells as placed | about 50,000 (ceiling 100,000) | 65,377 instances without fill, decap and taps: 51,949 after placement, 1,478 clock tree, 11,393 hold buffers | `scripts/count_instances.tcl`, r16 |
| outline | 4:1 at 53% utilization, fixed at RTL freeze | 324.0 x 81.0 um (4.00), 26,244 um2, 53.04% | signoff `goals`, r09 |
| edges and layers | AXI south, regions, clock and test west, pooled output east; M1 to M7 signal, M8 and M9 power | as specified | `scripts/check_floorplan.tcl`, `scripts/check_abstract.py`, signoff `routing` |
| static IR drop | 3% at 1.25 times full load (2.4% per rail at full load) | 2.20% (VDD), 1.92% (VSS) | signoff `ir` |
| DRC | no class of error beyond a stock block's | 0 judged markers in 60 of 297 windows (r16); r20: 0 on the default draw and on seeds 2 and 3 | signoff `drc`, r16, r20 |
| SLVT share | at most 32% of instances | 7.3% | `scripts/check_cells.tcl` |
| flops behind clock gates | at least 90% | 93.6% | `scripts/check_cells.tcl` |
| idle and quarter-load power | at most 15% and 40% of full load | 7.4% and 32.5% of 27.17 mW (standard cells at TT) | `scripts/power/run.sh` |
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
estimate-to-extraction gap (r14), and on the closure run the ECO, fill, the stream and the
hand-off folder (`make handoff`, r17). Signal slew and capacitance pass on the final database of
r20, where a repair after the ECO's route cleared the 12 pins of r19.
The closure run signed off (SIGNOFF PASS, r16), and the project's own scripts passed on it except
the clock report's insertion target. The partial-sum macros' idle enables in the workload's power
window are explained: the workload's slices have one group each, which never uses the macros
(r18). `make port-paths` reports the worst setup and hold path of each interface at SS and FF
(r18).

Open:

- Clock pin slew on the final database of r20: 12 pins over 60 ps at TT, worst 86.7 ps
  (u_fill.beat_data[106], on clknet_delay_422). The slew repair after the ECO's route closed the
  signal slew of r19 (12 pins over 320 ps at SS, now none) in two rounds, but the incremental
  detailed routes of the rounds left 4 and then 6 clock nets without wires, and those were routed
  again from a new global route. The same pin read 57.1 ps with its old wires in r19. The next
  attempt keeps the clock wires through the repair (r20). The miss stands in signoff/pending
  (rows `sennar_drp:clocks:slew/*/TT`). The run of r20 was made before the rows were added and
  ended in SIGNOFF FAIL. No sign-off run with the rows has been made.
- Hold at FF is +3.3 ps on the final database of r20, against +10.0 ps before the slew repair.
  It passes, and no hold repair follows the slew repair.
- One uninterrupted `make signoff` and `make handoff` from a clean checkout with SIGNOFF PASS, and
  the release run with `signoff run signoff/sennar_drp.toml --release`. The run of r20 built and
  handed off everything but failed `clocks`.
- The clock insertion target is met on the final databases of r19 (416.3 ps at SS) and r20
  (415.1 ps) but not on a signed-off database, so it stays in signoff/pending with the closure run's 484.7 ps.
- 11,393 hold buffers on the closure run, 17% of the cells, mostly on scan hops between clock
  branches. Ordering the chains by clock leaf is not done (r16).
- The deck runs on 60 of the die's 297 windows a draw. On the final database of r20 it passed with
  0 judged markers on the default draw and on seeds 2 and 3, but how many windows the three draws
  cover together is not reported.
- The timing models put the minimum clock-to-output 8 to 13 ps later than flat timing at FF, so
  hold on the block's outputs reads optimistic by that much at the NPU level (r17).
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
sign-off drop (0.20% on the current grid against sign-off's 2.20%).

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
sign-off's results. It takes about three hours on 8 threads and runs outside CI. Up to the end
of routing it took 76 minutes from a clean clone in r18. `make port-paths` writes the table of
port paths by interface. `.ci/run` took 15 min 33 s on a clean clone of commit e0e6591 with 6 threads.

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
