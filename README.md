# Sennar-DRP

Sennar-DRP is the deformable region-of-interest pooling engine of an automotive detection NPU.
It takes region boxes and per-bin offsets on a 64-bit stream, fetches 16x16 tiles of an INT8
feature map over a 128-bit AXI4 read port, and returns 7x7 pooled INT8 features on a 128-bit
stream. The block `sennar_drp` is one flat hardened block in ASAP7 at 938 ps (1.066 GHz) with
about 50,000 standard cells and 13 SRAM macros, on a 324.0 x 81.0 um die. The NPU carries two
copies.

![routed layout, cells coloured by unit](runs/layout.png)

**Status: release 1.2 signed off at commit b8a411c, as before. Release 1.3 is built and checked,
but not signed off: its release runs at 28aece7 (r36 and r37) passed every check of the 1.3
sign-off but `routing`, which ended with ERROR because sign-off's router check crashed while
reading the 1.3 database (signal 11).** Releases 1.1 (eb4bb81) and 1.0 (b984136) were signed off
before 1.2. Release 1.3 (doc/release.rst) adds the status-clear packet (type 4, doc/interface.rst)
as a metal-only change: 10 spare cells of release 1.2, connected and routed in M1 to M6 and V1 to V5
on the rebuilt 1.2 database, with every cell, M7, V7, M8, V8 and M9 unchanged. The 1.2 design stays
as it was, so that `make` rebuilds its database bit for bit. The change is a set of patches in
`eco/stat_clear/` that make applies to a copy, and the metal-only stage `flow/metal_eco.sh` reads the
patch list. `make signoff` rebuilds and signs off 1.2, checks its hashes against the release notes,
builds 1.3 and signs it off with signoff/sennar_drp_stat_clear.toml.

The crash came from the metal-only stage's merge step, which at 28aece7 read the merged layout into
the release database's own libraries, whose access points still pointed at the removed block.
Commit 1304d32 reads it into a database of its own and copies the release database's wire and via
parasitics. On r36's route it writes the same `final.def`, and the whole 1.3 sign-off gives `SIGNOFF PASS
sennar_drp: 30 passed` on the result (runs/r36_release_1_3.rst), which is not yet a release run. Two release runs of 1304d32 are the next work. Both r36
and r37 ran uninterrupted from clean clones with empty build folders and HOMEs at 8 threads, gave
SIGNOFF PASS on the rebuilt 1.2 database with its hashes, and wrote the same 1.3 `final.def` and
`final.gds`. Every figure below comes from r36's 1.3 database unless its row names another run. The
picture is r33's layout of 1.2, which 1.3 keeps cell for cell, and runs/stat_clear_patch.png shows
the change's wires beside the front end.

| release 1.3 target | 1.2 (r33) | 1.3 (r36) | status |
|---|---|---|---|
| the rebuilt 1.2 database has the 1.2 hashes, SIGNOFF PASS on it | c16e07b4... / 71c68c4c... | the same in r36 and r37, SIGNOFF PASS (29 passed) | met |
| SIGNOFF PASS of the change's configuration, `frozen` judged, `equiv` and `rtl` against the changed netlist and RTL, `gatesim` with the changed bench; `--release` | (frozen not applicable) | r36 and r37: 29 passed (`frozen`, `equiv`, `rtl`, `gatesim` with the changed bench among them), `routing` ERROR: the router check crashed reading the database; on the database of the fixed merge (1304d32) from r36's route, SIGNOFF PASS, 30 passed; `--release` not run to its end | open |
| no cell added, removed, moved or resized; nets rerouted at most the patch's 22 nets and 3 tie nets | | 0 added, 0 removed, 0 moved, 0 resized; 25 nets rerouted, no other net | met |
| setup at SS at least +15 ps, hold at FF at least +5 ps, every mode (sign-off) | +21.1, +7.0 ps | +21.1, +6.9 ps | met |
| paths through the spares | | worst setup +244.3 ps at SS, worst hold +67.4 ps at FF | met |
| clock report, spare check, instance count, Vt and gated flops, floorplan and chains, scan shift, four-state reset, power | pass | all pass; 56,717 instances as on 1.2; clock report as on 1.2; 26.35 mW, idle 8.3%, quarter 33.1% | met |
| hand-off views from the 1.3 database, the LEF equal to 1.2's, `make handoff-compare` | | built from the 1.3 database in r36 and r37; the LEF equals 1.2's byte for byte; `make handoff-compare` passed at SS and FF (0 of 44 arcs optimistic) in r36 and r37 | met |
| a second clean run gives the same 1.3 `final.def` and `final.gds` | | r36 and r37: final.def 196167e9..., final.gds 3ad6f583... | met |
| masks that the change needs (layers whose shapes differ) | | M1 to M6 and V1 to V5 (11 layers); V6 to M9 and every base layer unchanged | |
| DRC on the default draw and seeds 2 and 3 | default draw only | 0 judged markers in each of the three draws, which cover 128 of the die's 297 windows together (43.1%, r36) | met |

| target | specification | measured | run |
|---|---|---|---|
| throughput, 256-channel one-tile region | at most 6,272 cycles at 8 lanes | 6,272 cycles, 8 lanes | signoff `bench` |
| clock | 938 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | setup +21.1 ps at SS, hold +6.9 ps at FF (worst of SS, TT, FF), every mode (+7.0 ps on 1.2) | signoff `slack` |
| clock tree | project targets: skew 50 ps, insertion 450 ps at SS, port registers within 25 ps of the mean, pin slew 60 ps at SS and 57 ps at TT and FF; sign-off: clock pin slew 60 ps at TT, port registers within 46.9 ps | 392.5 to 439.0 ps at SS, skew 46.5 ps (47.8 ps at TT, 51.1 ps at FF); clock pin slew 51.8 / 48.3 / 47.8 ps at SS / TT / FF; port registers within 21.6 / 15.6 / 15.9 ps of the mean | signoff `clocks`, `scripts/clock_report.tcl` |
| cells as placed | about 50,000 (ceiling 100,000) | 56,717 instances without fill, decap, taps and endcaps (13 of them SRAMs): 48,105 from synthesis, 214 ties, 375 port buffers, 3,741 repair buffers and clones, 676 spare cells, 2,232 clock tree, 1,374 hold buffers | `scripts/count_instances.tcl` |
| outline | 4:1 at 53% utilization, fixed at RTL freeze | 324.0 x 81.0 um (4.00), 26,244 um2, 53.04% | signoff `goals`, r09 |
| edges and layers | AXI south, regions, clock and test west, pooled output east; M1 to M7 signal, M8 and M9 power | as specified | `scripts/check_floorplan.tcl`, `scripts/check_abstract.py`, signoff `routing` |
| static IR drop | 3% at 1.25 times full load (2.4% per rail at full load) | 2.22% (VDD), 1.92% (VSS) | signoff `ir` |
| DRC | no class of error beyond a stock block's | 0 judged markers in the default draw and seeds 2 and 3, 128 of 297 windows together | signoff `drc`, `scripts/drc_windows.py` |
| SLVT share | at most 32% of instances | 12.5% | `scripts/check_cells.tcl` |
| flops behind clock gates | at least 90% | 92.6% (6,641 of 7,170, the 78 spare registers ungated) | `scripts/check_cells.tcl` |
| idle and quarter-load power | at most 15% and 40% of full load | 8.3% and 33.1% of 26.35 mW (standard cells at TT) | `scripts/power/run.sh` |
| memory BIST | passes on every macro in final-netlist simulation | passes | signoff `gatesim` |
| scan chains | 16, about equal, shifted in simulation | 16 chains of 448 to 449 flops; shift simulation passes on the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift/run.sh` |
| four-state reset | no control output unknown after reset | passes on the final netlist | `scripts/reset_x/run.sh` |
| coverage | 90% of lines and branches | 99.7% lines, 99.5% branches with the 1.3 bench (99.4%, 98.9% on 1.2) | signoff `coverage` |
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
draws cover (`scripts/drc_windows.py`). For release 1.2 these have landed and passed in r33 and
r34: the spare cells with their check, instance class and map (runs/spares.png), the second
balancing of the clock tree on the global routes and a buffer for every SRAM clock pin (r32), the
clock report with every clock target of 1.2, the pinned thread count in every stage's digest, the
GDS without its write time, and the worst-path summary (`make worst-paths`). For release 1.3 these
have landed and passed in r36 and r37: the patched copy of the sources with its synthesis, the
proof of the changed cone (`scripts/eco_cone.py`), the patch list, the metal-only stage with its
refusals, the 1.3 configuration with its `[frozen]` table and goals, the hash check of the rebuilt
1.2 database (`scripts/check_release_hash.py`), the paths through the spares
(`scripts/eco_paths.tcl`) and the layer-by-layer comparison of the two streams
(`scripts/gds_layer_diff.py`). signoff/pending is empty. `make port-paths` reports the worst setup and hold path of each interface at SS and FF, and
`make ir-maps` and `make maps` draw the drop maps and the bank-row pictures in runs/.

Open, and weaknesses:

- An AXI error's latency to `stat_error` has no fixed bound in general traffic: a beat waits
  behind the bank arbiter as long as samples of its half issue (275 cycles in the bench's runs),
  not about 19 cycles as planned. doc/interface.rst gives the exact window for the first burst
  after idle and two bounds that hold at the ports otherwise.
- The 1.3 power figures come from the 1.2 bench's workload, quarter and idle runs, because the
  power script reads the checkout's bench and cases. Those runs send no status clear.
- The insertion at SS is 439.0 ps against 450 ps. The second balancing only delays early branches,
  so the east end's own latency sets it (r32 read 449.6 ps on release 1.1's placement). The latest
  pins are three partial-sum tag registers that the placer lined up 217 um west of their branch,
  along a shift chain whose only load is a select at the front end (runs/r33_clock_findings.rst).
  A metal-only change can't move them. The next base-layer release would move each register that
  lies over 150 um from its gate's median to that branch (skew 39.6 ps and insertion 432.1 ps on
  r33's arrivals, an estimate).
- The skew is 46.5 ps at SS, where the target is set, and 51.1 ps at FF. Sign-off's
  `clock_skew_ns` figure is the FF one.
- The clock network draws 8.29 mW at full load against 7.53 mW in 1.1. The 439 delay cells of the
  second balancing draw 0.52 mW of the 0.76 mW rise, and delay 6,979 of 7,183 pins by 32.8 ps on
  average, because cells added against an early target are never taken out. The next base-layer
  release would bring the late end down at the tree stage instead, an estimated 0.2 to 0.3 mW
  (runs/r33_clock_findings.rst).
- Hold at FF is +6.9 ps on the 1.3 database (+7.0 ps on 1.2), under 2 ps over its target, at
  the ECO's repair margin.
- The spare registers can't be dont_touch, since that stops the tree builder, so their size rests on
  the slack of their scan hops and on `make spare-check`, which fails on any other master.
- DRT-1231 (a pin without access point) stopped an incremental detailed route of the ECO route's
  result on the SE pin of a register that nothing touched (r25, r29 round 1). Its cause is not
  known. The round is then run again with every signal net routed from its guide, which routed
  clean each time (r27, r28, r29). r30, r31, r33 and r34 did not meet it, and the 1.3 route, which
  holds every other net, met it in none of its trials or runs.
- A repair round that adds nothing still routes again (about 5 minutes).
- The deck runs on 60 of the die's 297 windows a draw. On the 1.3 database the default draw and seeds 2
  and 3 covered 128 windows together (r36), with 0 judged markers, so 169 windows were not drawn.
- The straddling-load power row (regions 30 to 36 of the regions case) is lighter than full load
  (17.09 mW of standard cells in r33), because the locked bench runs only its own cases. The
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
four-state reset simulation, and `signoff run --early` on the placed database. Beside the flow, and
after the 1.2 function checks, it makes the patched copy of release 1.3 in `build/stat_clear/src`
(with its regenerated cases and model checks) and runs
`signoff run signoff/sennar_drp_stat_clear.toml --only lock,design,bench,coverage,mutants` on it.
`.ci/run` calls it.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs
`signoff run signoff/sennar_drp.toml` and then the project's own scripts: the four-state reset
simulation of the final netlist, the floorplan, pin, macro and chain check and the Vt and
gated-flop check on the final database, the scan shift simulation through every chain, the idle,
quarter-load and straddling-load power script, a comparison of the committed bump sources with the ones the
floorplan gives, the clock report at SS, TT and FF, the instance count and the spare-cell check.
It also writes the worst setup and hold path of each mode (`make worst-paths`) and prints the
SHA-256 of `final.def` and `final.gds`. Then it compares them with the 1.2 hashes of
doc/release.rst (`make release-hash-check`), builds release 1.3 (the patched copy, its synthesis,
the comparison of the two syntheses and the proof of the changed cone, the refusal of each bad
patch list, the metal-only stage, the stream and the hand-off views), runs
`signoff run signoff/sennar_drp_stat_clear.toml`, the worst paths and the project's scripts on the
1.3 database (all of the above but the bump-source comparison), the paths through the spares at SS
and FF, the comparison of the 1.3 abstract with 1.2's and of its models with flat timing, and the
layer-by-layer comparison of the two streams, and ends with the 1.3 hashes.

The flow runs at the thread count `RELEASE_THREADS` of the Makefile, 8 for releases 1.2 and 1.3. The placer,
the tree builder and the routers give another layout at another count, so every stage digests the
count and `make signoff` refuses any other. Two uninterrupted runs at that count from clean clones
of one commit give the same `final.def` and `final.gds`, and doc/release.rst records their hashes. `make handoff` builds
the hand-off folder, `make maps` the bank-row pictures and `make ir-maps` the drop maps from
sign-off's results. In r36 it took 3 h 3 min 18 s (exit 2, on the 1.3 sign-off) on 8 threads from a clean clone of 28aece7 with
an empty build folder, beside a second such run (routing 26 min, the ECO stage with its route and
repair rounds 32 min, the 1.3 steps about 66 min). It runs outside CI. `make port-paths` writes the
table of port paths by interface. `.ci/run`, with the 1.3 copy's function checks, took 14 min 14 s (8 threads, the default) on a
clean clone of commit 6998d6f with an empty home folder, while two `make signoff` runs and a trial
used the machine. The commits after it change the metal-only stage's merge step, a picture script
and documents, none of which CI runs.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | RTL, one module per file, top `sennar_drp` |
| `models/` | simulation models of the three SRAM macros and the clock gate cell |
| `tb/` | self-checking testbench `sennar_drp_tb` |
| `model/` | reference model and the generator of the bench's cases |
| `tests/cases/` | generated bench inputs and expected outputs, and bad patch lists (`metal_eco/`) |
| `eco/stat_clear/` | release 1.3: patches to the RTL, model and bench, the copy's design file, the patch list |
| `constraints/` | SDC for the modes `func`, `shift`, `mbist` and the flow's repair SDC |
| `flow/` | ORFS synthesis set-up and the project's own OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit interfaces, integration notes, design review |
| `runs/` | table of runs, run records, layout picture and report excerpts |

The build folder is `build/`. Every stage writes its database there and is redone only when the
content of its inputs changes, so `make signoff` after a change rebuilds from the first stage that
the change touches.
