Release 1.5 runs: clock leaves among their sinks
=================================================

The release 1.5 layout of r42 (runs/r42_release_1_5.rst) missed two clock targets on its final
database: clock pin slew 117.3 ps at SS on `u_fill.beat_data[13]` and skew 55.2 ps. The runs here
trace both to leaf buffers that the tree builder left far from their sinks, try two mends of the
clock tree stage on r42's stitched database, and build release 1.5 again with the second.

Cause
-----

`clock_report.tcl` reads the arrival of every register clock pin; the earliest and latest pins of
r42's routed extraction (7_route.spef) and of its final database with the hand-off SPEF, at SS:

.. list-table::
   :header-rows: 1

   * - database
     - earliest
     - latest
   * - routed
     - 377.4 ps, `u_fill.beat_data[79]` on `clknet_4_8__leaf__48912_`
     - 419.1 ps, `u_packer.fifo_data[36]`
   * - final
     - 377.1 ps, `spare_03_sdfh_1` and `_2` on `clknet_leaf_53_clk_regs`
     - 432.2 ps, `u_fill.beat_data[11]` on `clknet_4_8__leaf__48912_`, slew 117.1 ps

Without those two leaves the final database spans 390.6 to 422.3 ps. Both leaves were split by the
ECO (`flow/scripts/eco_clock.tcl`), which moves the half of a slow leaf's sinks farthest from its
buffer to a copy. The buffer of `clknet_4_8__leaf__48912_`, a BUFx12 at (182.9, 41.9) um, drove
five fill registers at x = 137 to 140 um, y = 60 to 68 um (62 to 72 um away) and one,
`beat_data[79]`, at (183.1, 63.5) um. The split moved three of the five and left `beat_data[11]`
and `[13]` on the original buffer with the 44 um wire. Across the stitched database's 852 register
leaves the 26 farthest-reaching had a sink 32.4 to 72.2 um from the buffer. Most were leaves of
gated branches: the builder put the eight leaf buffers `clkbuf_4_8__f__48912_` to `clkbuf_4_15__f__48912_`
at x = 182 to 198 um, y = 27 to 42 um, below the bank row, 39.6 to 72.2 um from their farthest
sinks, which stand in the bank channels at y = 60 to 75 um.

Trial r44: leaf buffers moved to the centre of their sinks
-----------------------------------------------------------

The clock tree stage (bcd8109) moved each leaf buffer whose farthest sink was over 30 um away to the
centre of its sinks' box, where that brought the farthest sink 10 um nearer. It ran on r42's
stitched database at 8 threads in a folder of its own, the clock tree and routing stages only.

.. code-block:: text

   clock tree: leaf clkbuf_4_8__f__48912_ moved from (182.8, 41.8) to (160.0, 64.3) um, farthest of 6 sinks 26.9 um, was 72.1 um
   clock tree: 27 leaf buffers moved to the centre of their sinks
   clock tree: slow corner, 7181 registers, insertion 354.2 to 378.8 ps, skew 24.5 ps
   global route: pass 1, late sink u_fill.beat_data\[79\]$_SDFFCE_PP0P_/CLK 460.7 ps
   global route: balance pass 3 on the global routing estimate, 7194 sinks, 391.6 to 446.2 ps
   global route: repaired, setup WNS -17.7 ps TNS -56.8 ps, hold WNS 2.5 ps TNS 0.0 ps

The centre (160.0, 64.3) um lies inside the bank macro `u_tilebuf.g_bank[3]` (143.3 to 160.0 um),
and the legalizer put the buffer at (140.3, 64.3) um, in the channel of five of its sinks. The wire
to the sixth, in the next channel east, runs down past the macros and back up, and on the global
routes that sink came 44 ps after the other five; the balancing then delayed the rest of the tree
towards it. The trial was stopped during detailed routing.

Trial r46: far leaves cut by channel
-------------------------------------

The clock tree stage (bfc823b) cuts the sinks of each leaf whose farthest sink is over 30 um away
into groups at every gap of over 15 um between neighbours in x (the bank channels are about 16 um
wide between macros of 16.7 um). The largest group keeps the buffer and each other group gets a
copy of it fed from the same net; each buffer goes to the centre of its group where that brings
its farthest sink 10 um nearer. Same database, threads and stages as r44:

.. code-block:: text

   clock tree: leaf clkbuf_4_8__f__48912_ at (138.3, 64.3) um, 5 of 6 sinks, farthest 5.2 um
   clock tree: leaf clkbuf_4_8__f__48912__part1 at (183.1, 63.5) um, 1 of 6 sinks, farthest 0.0 um
   clock tree: 25 leaf buffers moved to the centre of their sinks, 12 leaves split by channel
   clock tree: 574 port registers, at most 12.3 ps from the mean
   clock tree: slow corner, 7181 registers, insertion 352.9 to 377.0 ps, skew 24.1 ps
   clock tree: 1562 buffers, setup WNS 9.0 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps
   global route: balance pass 1 on the global routing estimate, 7194 sinks, 362.8 to 402.4 ps
   global route: balance pass 3 on the global routing estimate, 7194 sinks, 378.1 to 402.6 ps
   global route: repaired, setup WNS -9.9 ps TNS -51.2 ps, hold WNS -9.1 ps TNS -38.0 ps

Of the 863 register leaves of its tree, none has a sink over 30.4 um from its buffer but one
single-sink delay cell of the balancing (52.4 um). Most of the twelve splits give one far spare
register a buffer of its own. On the global routes the tree spans 24.5 ps, against 40.7 ps for
r42, and ends 8.6 ps earlier. After the global-route repairs setup is 16.1 ps and hold 9.0 ps
worse than in r42; they are left to the routed repairs and the ECO.

r45: a release run of bcd8109
------------------------------

`make signoff` (8 threads) of a clean clone of bcd8109, the whole-leaf move of r44, started at
06:02 UTC. The attempt to stop it at 06:48, once r44's global routes had shown the late channel,
ended only its wrapper script, and the run went on beside r44, r46 and r47 until the ECO's second
repair round, where it stopped at 09:55:

.. code-block:: text

   eco route: round 1 has 0 slew and capacitance violators, hold WNS 8.0 ps, setup WNS 14.0 ps at SS
   eco route: repair round 2 bars 102 cells of the families DFFHQNx ICGx SDFHx, the masters of 7272 cells on clock nets
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tilebuf.lane_weight\[17\]$_DFF_P_/QN' and net '_07266_' at grid (197505, 13965): found route to 1 pins, expected 3
   Error: eco_round.tcl, 253 RSZ-0074

The setup repair of that round (`repair_timing` in `flow/scripts/eco_round.tcl`) found the
incremental global routes of one net reaching one of its three pins. The flow had not met this
error before; its cause was not traced, and no stage handles it. Stage times, beside two or three
other runs of 8 threads: placement 1,201 s, clock tree 769 s, routing 4,561 s.

Trial r46 to the end
--------------------

r46's stages after the routing stage ran in its own folder from the same commit, at 8 threads and
beside the release run r47 below: the ECO stage, its route and repair rounds, fill, the stream,
the hand-off views and then `make signoff` with `SIGNOFF_THREADS=6`, which kept every stage by its
digest and ran sign-off and the project's scripts. Its databases up to the ECO's changes have the
same SHA-256 as r47's (`6_cts.odb` 44d52f97..., `7_route.odb` 49dc442c..., `8_eco_pre.odb`
e335476d...).

.. code-block:: text

   routed: 0 DRC violations, 0 antenna nets, setup WNS -4.5 ps TNS -9.1 ps, hold WNS -10.7 ps TNS -52.0 ps
   eco: 331 cells swapped to SLVT, 104 hold buffers added, 0 clock leaves split
   eco route: round 0 has 0 slew and capacitance violators, hold WNS -1.8 ps, setup WNS 17.3 ps at SS
   eco route: repair round 1 added 24 buffers and resized 0 cells
   eco route: round 1 has 0 slew and capacitance violators, hold WNS 6.8 ps, setup WNS 11.9 ps at SS
   eco route: repair round 2 added 2 buffers and resized 2 cells
   eco route: round 2 has 0 slew and capacitance violators, hold WNS 6.8 ps, setup WNS 20.4 ps at SS
   SIGNOFF PASS sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routing stage took 4,391 s and the ECO's route and repair rounds 7,763 s, both beside another
run of 8 threads. On the routed extraction (`7_route.spef`) the clock report read insertion 371.6
to 422.6 ps and skew 50.9 ps at SS, clock pin slew 32.7 ps at SS and 26.9 ps at FF, and port
registers within 20.2 ps (SS) and 19.1 ps (FF) of the mean. The latest sinks there were the five
fill registers of `clknet_4_8__leaf__48912_` (422.3 to 422.6 ps), whose buffer now stands in their
channel at (138.3, 64.3) um and is fed over about 80 um from its branch buffer at (191.5, 36.2) um.
On the final database with the hand-off SPEF the same leaf is still the latest (416.2 ps) and the
earliest pin is `u_psum.stored[82]` (373.0 ps).

Sign-off of r46
---------------

`make signoff` in r46's folder at bfc823b ran `signoff run signoff/sennar_drp.toml` on its final
database:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   mode   check     slack (ps)  start point                            end point
   func   setup SS  20.4        u_tilebuf.lane_weight[30]$_DFF_P_      g_lane[6].u_lane.product[3][11]$_DFF_P_
   func   hold FF   6.8         u_frontend.enqueue_desc[23]$_DFFE_PP_  u_frontend.u_queue_ram.u_macro

Sign-off's clocks check read clock pin slew 28.1 ps at TT (60 ps) and port registers within 18.5,
19.2 and 19.3 ps of the mean at SS, TT and FF (46.9 ps). Its ir check read 2.23% on VDD and 1.91%
on VSS at the workload's 116.5 mW at TT, its drc check 0 judged markers in the default draw of 60
windows, coverage 99.4% of lines and 98.9% of branches, and mutants 29 of 30 and 18 of 20 with the
survivors 0, 101 and 104 of earlier releases.

The project's scripts on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - `scripts/clock_report.tcl`, SS
     - pass: insertion 373.0 to 416.2 ps (450 ps), skew 43.2 ps (50 ps), port registers within
       18.5 ps of the mean (25 ps), clock pin slew 32.7 ps at an SRAM clock pin (60 ps)
   * - `scripts/clock_report.tcl`, TT
     - pass: skew 39.2 ps, port registers within 19.2 ps, clock pin slew 28.1 ps (57 ps)
   * - `scripts/clock_report.tcl`, FF
     - pass: skew 42.3 ps, port registers within 19.3 ps, clock pin slew 26.8 ps (57 ps)
   * - `scripts/count_instances.tcl`
     - every instance classed, 57,208 without fill, decap, taps and endcaps (13 of them SRAMs):
       1,859 clock tree cells, 1,216 hold buffers, 4,659 repair buffers and clones
   * - `scripts/check_spares.tcl`
     - 28 complete groups, every register within 25 um of one (worst 22.9 um)
   * - `scripts/check_cells.tcl`
     - SLVT 7,320 of 57,195 instances (12.8%), gated flops 6,641 of 7,181 (92.5%)
   * - `scripts/check_floorplan.tcl`
     - every check passes; 16 chains of 448 to 449 flops, the four non-scan registers found
   * - `scripts/reset_x/run.sh`
     - every control output known from cycle 4 after reset to cycle 300
   * - `scripts/scan_shift/run.sh`
     - 7,177 flops on 16 chains, 14,391 output bits and 21,531 flop states checked, no error

   * - `scripts/power/run.sh`
     - POWER PASS and STRADDLE PASS: idle 8.6% and quarter 33.3% of 26.32 mW of standard cells at
       TT, straddling load 16.93 mW

The clock report, the instance count and the spare check were first read in sessions of their own
while the power script ran; `make signoff` then ran them itself with the same results, reported no
error and ended with the two release hash lines above.

r47: the release run of bfc823b
--------------------------------

`make signoff` (8 threads, `SIGNOFF_THREADS=14`) of a clean clone of bfc823b with an empty build
folder and an empty HOME started at 07:14:56 UTC, beside r45, r46's stages and r46's sign-off. Its
stitched database has the SHA-256 of r42's, its clock tree, routed and ECO-change databases those
of r46's, and it logged the same lines as r46:

.. code-block:: text

   clock tree: 25 leaf buffers moved to the centre of their sinks, 12 leaves split by channel
   routed: 0 DRC violations, 0 antenna nets, setup WNS -4.5 ps TNS -9.1 ps, hold WNS -10.7 ps TNS -52.0 ps
   eco: 331 cells swapped to SLVT, 104 hold buffers added, 0 clock leaves split
   eco route: round 2 has 0 slew and capacitance violators, hold WNS 6.8 ps, setup WNS 20.4 ps at SS

Stage times: synthesis 228 s, placement 1,368 s, clock tree 804 s, routing 6,127 s, ECO 358 s and
its route and repair rounds 6,451 s, final database 247 s, stream 46 s. The stream was written at
11:42:46, and `final.def`, `final.gds`, `final.odb`, `final.v` and `1_synth.v` equal r46's byte for
byte:

.. code-block:: text

   32a1a68ba87a9cd6e9f884c151a9768cf9ef6bbcf80e5c501d3bd6df955165f1  final.def
   b3d66482c7803cb72dfaf7d544017efbceb6e74279bfa1a8c8cf6aef0fe2a5c1  final.gds

The hand-off SPEF differs from r46's in its bytes; it was not compared further. r47 was writing
the hand-off views when these records were written, and its sign-off and the project's scripts
had not run. runs/layout.png is drawn from r46's `final.odb` (`scripts/layout_cells.tcl`,
`scripts/layout_image.py`).
