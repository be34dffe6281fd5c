Release run
===========

This record covers the run that the release is built from. It started as one `make signoff` from
a clean clone of commit ede9cb4, with 8 threads, in an empty build folder. That run stopped in the
ECO stage. After changes to `flow/scripts/eco.tcl` (commits dc5dbdb and f189607, both of which
failed the same way, and d9c0dee) the same build folder went on with `make signoff` at commit
d9c0dee, which kept every stage up to routing by its digest and ran the ECO again. It failed
again, so nothing after the ECO ran, and no database of this tree is signed off. The record starts with the change to the clock tree that this run
carries, since that change is aimed at the last open project target, the insertion of the tree
at the slow corner.

Clock tree in SLVT
------------------

On the closure run (r13, r16) the latest clock pin arrived 484.7 ps after the clock port at SS,
against the project's 450 ps, and the mean arrival was 451 ps. Two faults of `flow/scripts/cts.tcl`
made part of that. The coarse gates were moved up a level above their leaf buffer before the
builder's delay buffers were removed, so a gate whose leaf driver was a delay buffer stayed behind
the real leaf buffer once that delay buffer was gone. The stage now removes the delay buffers
first. Moving the gates then left one leaf buffer without loads, and it is removed.

The rest of the insertion is cell delay. The tree had four LVT buffer levels and two gate levels
ahead of most registers, and at SS an LVT BUFx12 driving the next one takes about 24 ps. Every cell
of the tree, the gates included, is now SLVT. The SLVT BUFx12 step reads 20 to 31 ps with its wire,
21 ps in the middle (545 delay buffers of the trial below, timer arrivals at SS on placement
parasitics). The balancing step stays at 24 ps, so that a chain stays short of its target and the
later passes add the rest.

Both trials ran the tree stage on the same stitched database, `5_stitch.odb` of a clean clone of
commit f370260 (the stages before the tree are the same at ede9cb4). Figures are the stage's own
report on placement parasitics, clock wires estimated on M5, after the stage's setup and hold
repair. Arrivals count all 7,105 clock pins (7,092 registers and 13 SRAMs).

.. list-table:: Tree stage, same placement
   :header-rows: 1

   * - tree
     - insertion at SS (ps)
     - skew SS / FF (ps)
     - latest pin before balancing (ps)
     - port registers from the mean (ps)
     - tree buffers
     - setup / hold WNS (ps)
   * - LVT buffers, R gates (f370260, 8 threads)
     - 432.8 to 460.3
     - 27.5 / 36.8
     - 459.9
     - 20.3
     - 1,477
     - +8.5 / +9.5
   * - SLVT buffers and gates (ede9cb4, 6 threads)
     - 372.2 to 398.8
     - 26.6 / 30.9
     - 401.3
     - 14.4
     - 1,576
     - +10.0 / +9.7

The latest pins before balancing are now registers of the partial-sum unit at the east end and
the partial-sum SRAMs' read clocks (398 to 401 ps). Bank 0's SRAM clock, the latest pin of the
closure run, arrives at 384.2 ps at the tree stage, though its buffer is still fed from the
nearest tile-buffer leaf 69.5 um away.

The SLVT share grows by about 1,600 cells, and the clock network's leakage with it.

Partial-sum macros in the workload
----------------------------------

The power run of r17 showed every write and read enable of the three partial-sum register files
low in the workload's measured window. This is what the specification asks for. A slice with one
group never reads or writes the macros: samples 1 to 3 of a bin add through the bypass register,
and sample 3 of the last group sends the bin to the packer from stage W. The workload's regions
all lie within one tile, so each of its 256 slices has one group. In `rtl/drp_psum.sv` the read
enable is set only for sample 0 of a group after the first, and the write enable only for sample 3
of a group before the last.

To show that, an RTL simulation of every bench run counted the enables of each macro on its own
clock, over the whole run and over the power window of `scripts/power/power_window.sv`, and set
them against 49 x (G - 1) per slice of G groups, computed from the reference model's footprints
of the same cases. The three macros gave the same counts in every run.

.. list-table:: Writes and reads of each partial-sum macro, RTL simulation at commit f370260
   :header-rows: 1

   * - run
     - slices (groups)
     - writes = reads
     - expected
   * - workload
     - 256 (all G = 1)
     - 0
     - 0
   * - quarter
     - 96 (all G = 1)
     - 0
     - 0
   * - slow
     - 128 (all G = 1)
     - 0
     - 0
   * - axi_error
     - 20
     - 196
     - 196
   * - backpressure
     - 18
     - 147
     - 147
   * - mix
     - 67 (14 with G = 2)
     - 686
     - 686
   * - regions
     - 133 (15 G = 2, 5 G = 3, 2 G = 4)
     - 1,519
     - 1,519
   * - mbist
     - none
     - 320
     - March C- on 64 words

Copies of `drp_psum.sv` with the write enable or the read enable tied low fail `regions` (492
errors), `mix` (232), `axi_error` (88) and `backpressure` (63), and pass `workload`, `quarter` and
`slow`. So the multi-group runs test the macro path, and the full-load power figure holds no
dynamic power of these macros. That is right for the specification's sustained workload, which
is one-tile regions, but a workload of straddling regions enables each macro on 49 x (G - 1) of
every 196 x G samples and draws more. Its power was not measured.

Synthesis to routing
--------------------

From the clean clone the stages up to routing took 76 minutes. The netlist and the placed and
stitched databases are byte for byte those of the clean clone of f370260 (equal MD5 sums of
`1_synth.v`, `5_place.odb` and `5_stitch.odb`). The tree stage repeated the SLVT trial above to the tenth of a
picosecond, on 8 threads against the trial's 6.

.. code-block:: text

   global route: routed, setup WNS -43.4 ps TNS -1337.0 ps, hold WNS -12.5 ps TNS -398.0 ps
   global route: repaired, setup WNS -31.3 ps TNS -81.9 ps, hold WNS 5.7 ps TNS 0.0 ps
   routed: 0 DRC violations, 0 antenna nets, setup WNS -21.8 ps TNS -39.8 ps, hold WNS 9.6 ps TNS 0.0 ps
   7_route.odb: done in 3475 s

`scripts/clock_report.tcl` on the routed database with the routing stage's extraction, before
the ECO:

.. code-block:: text

   clock_report: slow, 7105 clock pins (13 SRAM), insertion 370.0 to 418.7 ps, mean 389.3 ps, skew 48.7 ps
   clock_report: typical, 7105 clock pins (13 SRAM), insertion 282.4 to 330.0 ps, mean 300.1 ps, skew 47.7 ps
   clock_report: typical, worst clock pin slew 62.8 ps at u_fill.beat_data[120]$_SDFFCE_PP0P_/CLK

The latest pin at SS is 31 ps inside the project's 450 ps, against 484.7 ps on the closure run.
The clock pin slew at TT is over the 60 ps bar on the same leaf as in r16, one that runs up the
channel between banks 4 and 5, which the ECO splits.

ECO stops in detailed routing
-----------------------------

The ECO swapped 159 cells to SLVT, split one clock leaf (`clknet_delay_421`, 9 of its 17 sinks
moved to a copy of its buffer) and added 67 hold buffers. Its detailed route then failed twice:

.. code-block:: text

   [ERROR DRT-1231] Pin u_coordgen.u_pass.s1_sum_y\[27\]$_DFFE_PP_/SE does not have access point
   eco: detailed route attempt 1 stopped (DRT-1231) with 0 DRC violations and unchecked antennas, 1 nets named
   eco: 1 named nets lose their wires
   eco: detailed route attempt 2 ended with 190 DRC violations and 0 antenna nets, 122 nets named
   Error: eco.tcl, 433 the ECO's detailed route left violations or broken connectivity

The second attempt went from 446 violations to 190 in three iterations and then stayed at 190 for
the other 61. They were 107 shorts, 45 end-of-line keep-outs, 26 cut spacings and a few others,
and 43 of them lay on the split clock net, against the VDD straps on M5 to M7 beside its buffer.
The first change to the stage added a third attempt that strips every wire and routes the whole
block again from its guides (commit dc5dbdb). That route began at 15,439 violations and also
settled at exactly 190, so the fault lay in the guides, not in the wires.

Two trials of the ECO on copies of the routed database, each saving its database when the route
failed, narrowed it down:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers
     - attempt 1
     - attempt 2
   * - clock leaf split at the centre of the far sinks (the stage as run)
     - 67
     - DRT-1231 on the same SE pin
     - 190 violations
   * - no clock leaf split
     - 51
     - DRT-1231 on the same SE pin
     - 104 violations
   * - copy of the leaf buffer placed at the buffer
     - 67
     - DRT-1231 on the same SE pin
     - 202 violations

The split was not the cause. In the trial without it, 21 of the 104 violations lay on one net,
`_01787_`, which had gained a hold buffer on the scan hop to `u_clkctrl.enabled_psum`, and they
ran along one row at y = 30.7 um from x = 175 to 227 um, shorting with a different net every
4 um on M2 and M4. The flop whose SE pin lost its access point has no new cell beside it, and
threshold swaps cannot change access, because the SLVT, LVT and RVT views of a cell differ only
in their implant layers.

The routing stage sets global-route layer adjustments (0.50 on M2, 0.35 on M3, 0.20 above) that
the database does not keep, and the ECO's incremental global route ran without them. Commit
f189607 set them in the ECO, and the same build folder ran the ECO again with it. The result was
the same to the violation:

.. code-block:: text

   eco: detailed route attempt 1 stopped (DRT-1231) with 0 DRC violations and unchecked antennas, 1 nets named
   eco: detailed route attempt 2 ended with 190 DRC violations and 0 antenna nets, 122 nets named

So the adjustments alone were not the cause, and commit a9b7997 takes them back.

A last trial took the database that the ECO had saved after its failed route (the trial with the
copy of the leaf buffer at the buffer), stripped every wire and guide, and ran a new global route
of the whole block with the routing stage's layer adjustments, then the detailed route. The
global route had no overflow, and the detailed route went from 15,164 violations to 0 in 22
minutes on 7 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15164.
   [INFO DRT-0199]   Number of violations = 2044.
   ...
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

So that placement of the ECO's cells routes, and the incremental guides looked to be at fault.
Commit d9c0dee made the ECO fall back to this: when its first detailed route fails, strip every
wire and guide, run a new global route with the routing stage's adjustments, repair antennas and
route in detail again.

ECO with the new global route
-----------------------------

The same build folder ran `make signoff THREADS=8 SIGNOFF_THREADS=12` at commit d9c0dee. It kept
every stage up to routing by its digest. The ECO's first detailed route stopped on DRT-1231 again,
and the fallback then ended at the same 190 violations:

.. code-block:: text

   eco: detailed route attempt 1 stopped (DRT-1231) with 0 DRC violations and unchecked antennas, 1 nets named
   eco: 65726 nets lose their wires
   eco: detailed route attempt 2 ended with 190 DRC violations and 0 antenna nets, 122 nets named
   Error: eco.tcl, 449 the ECO's detailed route left violations or broken connectivity

The global route inside the ECO's session printed no congestion report, unlike the one in the
trial, which ran in a new session from the saved database. So it most likely kept the incremental
route's state and gave the same guides. The trial's database also differs from this one in where
the copy of the split leaf buffer sits. Which of the two made the trial route clean was not
found. Commit 39d875c takes both fallbacks back, so the ECO is again the one that ran in the clean
run.

Port paths by interface
-----------------------

`scripts/port_paths.tcl` (`make port-paths`) times every port of the func mode from and to its
registers, one corner a session, and prints the worst setup and hold path of each interface and
direction with the count of paths below zero. It refuses a SPEF that leaves a loaded net bare or
annotates drivers in part, a port pattern that matches nothing, and an interface or direction
without a constrained path. It was seen to fail on a missing SPEF, on the SPEF of another
database (4,083 drivers annotated in part), on an extra port group that matches no port, on
shift mode (where OpenSTA passes no edge through a clock gate held open by `scan_en`, so most
interfaces have no timed path), and on the stitched database with an ideal clock (-2.0 ps of hold
on `scan_in[9]`).

The first two columns compare the two trees of the table above on the same placement, with
placement parasitics. The third is the routed database of the clean run before the ECO, with the
routing stage's extraction. Slack in ps, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - interface, direction
     - LVT tree, tree stage
     - SLVT tree, tree stage
     - SLVT tree, routed
   * - region in, setup / hold
     - 55.4 / 9.5
     - 109.8 / 10.5
     - 51.9 / 30.9
   * - region out
     - 299.6 / 69.4
     - 298.4 / 60.6
     - 297.1 / 62.1
   * - AXI in
     - 25.3 / 12.0
     - 45.4 / 12.7
     - 26.1 / 38.0
   * - AXI out
     - 343.4 / 41.2
     - 326.9 / 35.0
     - 355.1 / 33.7
   * - pooled in
     - 64.2 / 10.3
     - 76.8 / 20.7
     - -3.6 / 46.2
   * - pooled out
     - 303.1 / 42.0
     - 289.0 / 36.8
     - 279.0 / 52.9
   * - west test and status in
     - 155.0 / 9.9
     - 193.8 / 11.1
     - 131.0 / 22.2
   * - west test and status out
     - 141.9 / 35.8
     - 134.6 / 37.6
     - 118.9 / 38.1

On the routed database one path misses: `pool_ready` to the enable of the clock gate `_93552_`
of the pooled output's register slice, -3.6 ps at SS. It is one of the 48 setup endpoints under
the ECO's 25 ps margin, whose cells the ECO swaps to SLVT. The setup on the AXI inputs ends at
`u_fill.outstanding[5]` from `m_axi_rvalid` in every column. Of the 56 AXI outputs, 20 have no
timed path: `m_axi_araddr[6:0]`, `m_axi_arlen`, `m_axi_arsize` and `m_axi_arburst` are constant, as
signoff/sennar_drp.toml allows.

A last trial settled it on this database. A copy of the stage that saves its database just before
the detailed route ran on the clean run's routed database and made the same changes (159 swaps,
the split at the centre of the far sinks, 67 hold buffers). A new OpenROAD process then read the
saved database, stripped every wire and guide, and ran a new global route with the routing
stage's layer adjustments (no overflow) and the detailed route on 8 threads. It went from 15,250
violations to 0 in about 19 minutes. So the placement of the ECO's changes routes, and the route
fails only inside the ECO's session. That route was not extracted or timed, and the stage was not
changed to run it, since no run was left to show the whole stage.

Not run
-------

No ECO database of the SLVT tree routed, so nothing after the ECO ran: fill, stream, hand-off
views, `signoff run`, the record of runs/signoff.csv, the release run with `--release`, the deck
with two more `--seed` values, and the project's own scripts on a final database. The next step is
to make the ECO's route a process of its own: write the ECO's database, then run a new global
route and the detailed route from it in a new OpenROAD process, as the last trial did.

CI
--

`.ci/run` passed on clean clones with an empty home folder and 6 threads: commit ede9cb4 in
15 min 47 s, dc5dbdb in 18 min 25 s and d9c0dee in 20 min 23 s.
