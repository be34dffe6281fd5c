# Sennar-DRP

Sennar-DRP is the deformable region-of-interest pooling engine of an automotive detection NPU.
It takes region boxes and per-bin offsets on a 64-bit stream, fetches 16x16 tiles of an INT8
feature map over a 128-bit AXI4 read port, and returns 7x7 pooled INT8 features on a 128-bit
stream. The block `sennar_drp` is one flat hardened block in ASAP7 at 938 ps (1.066 GHz) with
about 50,000 standard cells and 13 SRAM macros, on a 324.0 x 81.0 um die. The NPU carries two
copies.

![routed layout, cells coloured by unit](runs/layout.png)

**Status: release 1.5 is signed off (SIGNOFF PASS, 29 passed) in the clean release run r48.**
r48 ran `make signoff` at 8 threads in a clean clone of 61bf028, whose layout inputs are those of
bfc823b, with an empty build folder and an empty HOME. It built every stage, gave SIGNOFF PASS,
passed every project script and wrote `final.def` 32a1a68b... and `final.gds` b3d66482...
(runs/r48_release_1_5.rst, doc/release.rst). The layout r46, on which the release was first
signed off, and the clean run r47 have the same hashes. The table below gives r48's figures
(sign-off and the project's scripts at 61bf028), which equal r46's, and the picture is r46's
layout, whose `final.odb` r48 rebuilt byte for byte. signoff/pending is empty. Releases 1.2
(b8a411c), 1.1 (eb4bb81) and 1.0 (b984136) were signed off. Release 1.3, the status-clear packet
as a metal-only change of 1.2, was built and checked but never signed off, and 1.4 and 1.5 do not
contain it.

Release 1.5 (doc/release.rst) mends a fault at the exit from scan test. The test mode register
that keeps the SRAMs disabled in test mode now takes `test_mode` only from the fourth edge in a
row that samples `rst_n` low with `scan_en` low, counted by three flops outside the scan chains,
so no scan load can let the BIST controller or a unit write an SRAM before the reset has reached
the units (doc/design_review.rst, finding 24). Release 1.4 before it mended two faults at the entry
into reset (findings 22 and 23). The status-clear patches, the metal-only stage and their scripts
stay in the repository outside the build and CI, and they run at commit d791698.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 256-channel one-tile region | at most 6,272 cycles at 8 lanes | 6,272 cycles, 8 lanes | signoff `bench` |
| clock | 938 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | setup +20.4 ps at SS, hold +6.8 ps at FF (worst of SS, TT, FF), every mode | signoff `slack` |
| clock tree | project targets: skew 50 ps, insertion 450 ps at SS, port registers within 25 ps of the mean, pin slew 60 ps at SS and 57 ps at TT and FF; sign-off: clock pin slew 60 ps at TT, port registers within 46.9 ps | at SS 373.0 to 416.2 ps, skew 43.2 ps (39.2 ps at TT, 42.3 ps at FF); port registers within 18.5 / 19.2 / 19.3 ps of the mean at SS / TT / FF; clock pin slew 32.7 / 28.1 / 26.8 ps. Sign-off: clock pin slew 28.1 ps at TT, port registers within 19.3 ps, pass | signoff `clocks`, `scripts/clock_report.tcl` |
| cells as placed | about 50,000 (ceiling 100,000) | 57,208 instances without fill, decap, taps and endcaps (13 of them SRAMs): 48,157 from synthesis, 214 ties, 375 port buffers, 4,659 repair buffers and clones, 728 spare cells, 1,859 clock tree, 1,216 hold buffers | `scripts/count_instances.tcl` |
| outline | 4:1 at 53% utilization, fixed at RTL freeze | 324.0 x 81.0 um (4.00), 26,244 um2, 53.05% | signoff `goals`, `scripts/check_floorplan.tcl` |
| edges and layers | AXI south, regions, clock and test west, pooled output east; M1 to M7 signal, M8 and M9 power | as specified | `scripts/check_floorplan.tcl`, `scripts/check_abstract.py`, signoff `routing` |
| static IR drop | 3% at 1.25 times full load (2.4% per rail at full load) | 2.23% (VDD), 1.91% (VSS) | signoff `ir` |
| DRC | no class of error beyond a stock block's | 0 judged markers in the default draw (60 of 297 windows), and 0 on seeds 2 and 3 (129 windows in the three draws) | signoff `drc` |
| SLVT share | at most 32% of instances | 12.8% (7,320 of 57,195) | `scripts/check_cells.tcl` |
| flops behind clock gates | at least 90% | 92.5% (6,641 of 7,181) | `scripts/check_cells.tcl` |
| idle and quarter-load power | at most 15% and 40% of full load | 8.6% and 33.3% of 26.32 mW (standard cells at TT) | `scripts/power/run.sh` |
| memory BIST | passes on every macro in final-netlist simulation | passes | signoff `gatesim` |
| scan chains | 16, about equal, shifted in simulation | 16 chains of 448 to 449 flops; shift simulation passes on the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift/run.sh` |
| four-state reset | no control output unknown after reset | passes on the final netlist | `scripts/reset_x/run.sh` |
| coverage | 90% of lines and branches | 99.4% lines, 98.9% branches | signoff `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 (one proved equivalent), 3 survivors | signoff `mutants`, runs/r05_mutants.rst |

## What is closed and what is open

Closed: the specification with its review table, the reference model, the RTL of every unit,
the self-checking testbench (12 runs), coverage and mutants in CI, the constraints of the three
modes, synthesis, the 4:1 floorplan, scan, power grid, placement, the clock tree balanced on the
timer's arrivals (r13) and built of SLVT cells (r18), routing with margins set from the measured
estimate-to-extraction gap (r14), the ECO with hold buffers, its route in a process of its own
(r19), the slew and hold repair rounds on the extraction of that route (r20, r21), fill, the
stream and the hand-off folder (`make handoff`, r17). Release 1.0 was signed off on the r21
database, 1.1 on r31's and 1.2 on r33's (doc/release.rst lists what each added). For release 1.4
these have landed: the mend of the reset entry in the RTL, the bench checks of both faults, the
register kept out of scan with its check in the scan swap and the floorplan check, and the new
layout r39 with its second run r40. For release 1.5 these have landed: the reset edge count
outside the scan chains, the per-pattern counts of the non-scan list with their checks, the scan
exit simulation in CI (cases 1 and 3 fail on the 1.4 RTL, all pass on 1.5), the routing stage's
restore of resized spare registers, the clock tree stage's leaf buffers placed among their sinks
by bank channel (bfc823b), the layout r46 with SIGNOFF PASS and every project script passing,
and the clean release runs r47 and r48 with the same hashes, r48 with SIGNOFF PASS and every
project script passing. `make port-paths` reports the worst setup and hold path of
each interface at SS and FF, and `make ir-maps` and `make maps` draw the drop maps and the
bank-row pictures in runs/.

Open, and weaknesses:

- An earlier run of the clock tree change (r45, bcd8109) stopped in the ECO's second repair round
  on RSZ-0074. Each round starts its incremental global route without reading the database guides,
  so the resizer found no route when it built a net's tree from the global routes. In a probe of
  that round, reading the guides first (`grt::have_routes`) let the setup repair end without the
  error (runs/r48_release_1_5.rst). The flow does not do so yet, since it would change the rounds'
  routes and so the release database.
- The latest clock sinks of r46 are the five fill registers of `clknet_4_8__leaf__48912_` (416.2 ps
  at SS, skew 43.2 ps), whose buffer stands in their bank channel and is fed over about 80 um
  from its branch buffer below the bank row.
- Setup at SS is +20.4 ps and hold at FF +6.8 ps on r46 and r48. The worst setup path runs from
  `u_tilebuf.lane_weight[30]` to a lane product register, the worst hold path from
  `u_frontend.enqueue_desc[23]` into the queue SRAM.
- An AXI error's latency to `stat_error` has no fixed bound in general traffic: a beat waits
  behind the bank arbiter as long as samples of its half issue. doc/interface.rst gives the
  exact latency for the first burst after idle and the rule that holds otherwise.
- The test mode register (`u_clkctrl.test_mode_applied`) and its reset edge count
  (`u_clkctrl.reset_held`) are kept out of the scan chains, so scan test does not cover their own
  faults. The reset-entry tests hold `scan_en` at 0 in test mode and do not shift. The scan exit
  simulation (`make scan-exit`) runs on the RTL, which has no chains, so it loads one post-scan
  state into the reset and BIST registers by hierarchical deposits, leaves scan test with
  `test_mode` falling in the first cycle of a 6-cycle reset, and covers only that state.
- During scan test, and for the first cycles of the reset that leaves it, the outputs follow scan
  data; the integration notes (Scan test) say which outputs and for how many cycles.
- The deck runs on 60 of the die's 297 windows a draw. On r46's database the default draw and
  seeds 2 and 3 covered 129 windows together with 0 judged markers, so 168 windows were not drawn.
- The spare registers can't be dont_touch, since that stops the tree builder. The routing stage
  puts back any that its repairs resized (one in r42), and `make spare-check` fails on any other
  master.
- DRT-1231 (a pin without access point) stopped an incremental detailed route of the ECO route's
  result on the SE pin of a register that nothing touched (r25, r29 round 1). Its cause is not
  known. The round is then run again with every signal net routed from its guide, which routed
  clean each time (r27, r28, r29). r30 to r48 did not meet it.
- A repair round that adds nothing still routes again (about 5 minutes).
- The straddling-load power row (regions 30 to 36 of the regions case) is lighter than full load
  (16.93 mW of standard cells in r46), because the bench runs only its own cases. The partial-sum
  macros' Liberty power is per clock edge whatever the enables, so their 47.4 mW (all macros)
  changes little. No true upper figure was measured.
- The hand-off models' late arcs carry a 2 ps guard band for a 4 fF difference between the writing
  session and `sta` on the m_axi_rready port net, whose cause was not found (r23).
- Release 1.0's own weaknesses stand for its database: clock pin slew 59.7 ps at TT against 60 ps,
  10,883 hold buffers, and timing models 7.5 to 13.1 ps optimistic for hold at FF (r17, r21).

Mutant 101 (the packer's `pair[0]` inverted on its idle hold path) survives. It changes no output
in any cycle, argued in runs/r05_mutants.rst and shown by a lockstep simulation on the 12 bench
stimuli. Mutants 0 (the tile buffer's read-pending term held open in test mode) and 104 (the BIST
controller's idle match held, which restarts the last read from the done state) survive too, and
runs/r05_mutants.rst gives why no port shows them.

The grid-only drop at the floorplan is solved by the project's own script
(`flow/scripts/grid_drop.py`) on the resistor network that OpenROAD writes, because OpenROAD's
`analyze_power_grid` gave node voltages below ground on this grid. It counts only the
specification's macro figures and no cells, so it shows that the grid is connected and fed, not the
sign-off drop (0.20% on the current grid against sign-off's 2.23% in r46).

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
scan exit simulation of the RTL, the four-state reset simulation, and `signoff run --early` on the
placed database. `.ci/run` calls
it.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs
`signoff run signoff/sennar_drp.toml` and then the project's own scripts: the four-state reset
simulation of the final netlist, the floorplan, pin, macro and chain check and the Vt and
gated-flop check on the final database, the scan shift simulation through every chain, the idle,
quarter-load and straddling-load power script, a comparison of the committed bump sources with the ones the
floorplan gives, the clock report at SS, TT and FF, the instance count and the spare-cell check.
It also writes the worst setup and hold path of each mode (`make worst-paths`) and ends with the
SHA-256 of `final.def` and `final.gds`.

The flow runs at the thread count `RELEASE_THREADS` of the Makefile, 8 from release 1.2 on. The
placer, the tree builder and the routers give another layout at another count, so every stage
digests the count and `make signoff` refuses any other. Two uninterrupted runs at that count from
clean clones of one commit give the same `final.def` and `final.gds`, and doc/release.rst records
their hashes. `make handoff` builds the hand-off folder, `make maps` the bank-row pictures and
`make ir-maps` the drop maps from sign-off's results. In r39 `make signoff` took 3 h 36 min 19 s
(exit 2) on 8 threads from a clean clone of 487facb with an empty build folder, beside a second
such run and, for its last 50 minutes, a trial of the routing stage (routing 49 min, the ECO stage
with its route and repair rounds 63 min). It runs outside CI. `make port-paths` writes the table
of port paths by interface. `.ci/run` took 31 min 10 s (8 threads, the default) on a clean clone
of commit 6d2b770 with an empty home folder, beside the routing stages of r42 and of the trial r43.
The later commits change the routing and clock tree stages, which CI does not run, documents and
run records.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | RTL, one module per file, top `sennar_drp` |
| `models/` | simulation models of the three SRAM macros and the clock gate cell |
| `tb/` | self-checking testbench `sennar_drp_tb` |
| `model/` | reference model and the generator of the bench's cases |
| `tests/cases/` | generated bench inputs and expected outputs, and bad patch lists (`metal_eco/`) |
| `eco/stat_clear/` | release 1.3, outside the build and CI: patches to the RTL, model and bench, the copy's design file, the patch list |
| `constraints/` | SDC for the modes `func`, `shift`, `mbist` and the flow's repair SDC |
| `flow/` | ORFS synthesis set-up and the project's own OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit interfaces, integration notes, design review |
| `runs/` | table of runs, run records, layout picture and report excerpts |

The build folder is `build/`. Every stage writes its database there and is redone only when the
content of its inputs changes, so `make signoff` after a change rebuilds from the first stage that
the change touches.
