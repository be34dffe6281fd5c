Release 1.5 runs: a second clean run, DRC draws and RSZ-0074
============================================================

Release 1.5 was signed off on r46, whose stages up to the stitched database came from r42, and
the clean run r47 reproduced r46's databases without reaching its own sign-off
(runs/r47_release_1_5.rst). The runs here repeat the clean run to the end, draw more DRC windows
on the release database and trace the error that stopped r45.

r48: the release run of 61bf028
--------------------------------

`make signoff` (8 threads, `SIGNOFF_THREADS=14`) of a clean clone of 61bf028 with an empty build
folder and an empty HOME started at 13:03:53 UTC and exited 0 after 14,802 s (4 h 6 min 42 s).
61bf028 changes only documents after bfc823b. In its first hour the two DRC draws and three
one-thread probes below and a CI run of 13eb09d ran beside it, and then it ran alone. Its
stitched, clock tree, routed and ECO-change databases have the SHA-256 of r47's (`5_stitch.odb`
a933f608..., `6_cts.odb` 44d52f97..., `7_route.odb` 49dc442c..., `8_eco_pre.odb` e335476d...), and
its `final.odb`, `final.v` and `1_synth.v` equal r46's byte for byte. It ended with the release hashes
of r46 and r47:

.. code-block:: text

   routed: 0 DRC violations, 0 antenna nets, setup WNS -4.5 ps TNS -9.1 ps, hold WNS -10.7 ps TNS -52.0 ps
   eco route: round 2 has 0 slew and capacitance violators, hold WNS 6.8 ps, setup WNS 20.4 ps at SS
   SIGNOFF PASS sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release hash: 32a1a68ba87a9cd6e9f884c151a9768cf9ef6bbcf80e5c501d3bd6df955165f1  final.def
   release hash: b3d66482c7803cb72dfaf7d544017efbceb6e74279bfa1a8c8cf6aef0fe2a5c1  final.gds

Stage times: synthesis 330 s, placement 987 s, clock tree 583 s, routing 4,322 s, ECO 216 s and
its route and repair rounds 4,578 s, final database 127 s, stream 38 s. Sign-off printed the same
figures line as r46's (`setup_slack_ns=0.020429 hold_slack_ns=0.00681 power_mw=116.54
cell_area_um2=7994.1`), and the same mutant survivors 0, 101 and 104. The project's scripts in the
same run gave r46's results:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - `scripts/clock_report.tcl`
     - pass at SS, TT and FF: insertion 373.0 to 416.2 ps at SS, skew 43.2 / 39.2 / 42.3 ps, port
       registers within 18.5 / 19.2 / 19.3 ps of the mean, clock pin slew 32.7 / 28.1 / 26.8 ps
   * - `scripts/count_instances.tcl`
     - every instance classed, 57,208 without fill, decap, taps and endcaps: 1,859 clock tree
       cells, 1,216 hold buffers, 4,650 repair buffers and 9 clones
   * - `scripts/check_spares.tcl`
     - 28 complete groups, every register within 25 um of one (worst 22.9 um)
   * - `scripts/check_cells.tcl`
     - SLVT 7,320 of 57,195 instances (12.8%), gated flops 6,641 of 7,181 (92.5%)
   * - `scripts/check_floorplan.tcl`
     - every check passes, 16 chains and 7,177 flops
   * - `scripts/reset_x/run.sh`
     - every control output known from cycle 4 after reset to cycle 300
   * - `scripts/scan_shift/run.sh`
     - 14,391 output bits and 21,531 flop states checked, no error
   * - `scripts/power/run.sh`
     - POWER PASS and STRADDLE PASS: idle 8.6% (2.261 mW) and quarter 33.3% (8.757 mW) of
       26.321 mW of standard cells at TT, straddling load 16.93 mW
   * - `make worst-paths`
     - func setup +20.4 ps at SS and hold +6.8 ps at FF, the same in mbist; shift hold +6.8 ps

DRC draws on the release database
---------------------------------

`signoff run signoff/sennar_drp.toml --only drc --seed 2` and `--seed 3`, each with its own `--out`
and 3 cores, ran on r46's final database (its `final.gds` has the release SHA-256 b3d66482...),
beside r48. Both passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1533 s
           note: the deck ran on 60 of the die's 297 windows; --seed draws others
           note: 258300 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1522 s
           note: the deck ran on 60 of the die's 297 windows; --seed draws others
           note: 258051 markers lie in 18 rules that stock blocks break too, and are not judged

With the default draw of r46's sign-off, `scripts/drc_windows.py` counts:

.. code-block:: text

   full and drc_seed2: 20 windows in both
   full and drc_seed3: 18 windows in both
   drc_seed2 and drc_seed3: 20 windows in both
   together: 129 distinct windows of 297 (43.4%) in 3 draws

So 168 windows of the release database have not been drawn.

RSZ-0074 in r45's second repair round
-------------------------------------

r45, a clean run of bcd8109, stopped in the setup repair of the ECO's second repair round:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tilebuf.lane_weight\[17\]$_DFF_P_/QN' and net '_07266_' at grid (197505, 13965): found route to 1 pins, expected 3

The round was run again outside the flow, in a copy of r45's checkout with its `8_eco_round1.odb`
and extraction, with `flow/scripts/eco_round.tcl` cut after its setup repair and the resizer's
`repair_net` debug messages at level 2. It stopped with the same message. The resizer printed the
grid points of the net's four pins and no segment of its route:

.. code-block:: text

   [DEBUG RSZ-repair_net] pin u_tilebuf.lane_pixel\[66\]$_SDFF_PN0_/SI grid (197505 12825) layer 1
   [DEBUG RSZ-repair_net] pin place8635/A grid (197505 13965) layer 1
   [DEBUG RSZ-repair_net] pin _49865_/A grid (198075 13395) layer 1
   [DEBUG RSZ-repair_net] pin u_tilebuf.lane_weight\[17\]$_DFF_P_/QN drvr grid (197505 13965) layer 1

The net has 9 guides in the database, which join all four pins. But each repair round runs in an
OpenROAD process of its own, and `global_route -start_incremental` sets up the router without
reading them, so the router held no route for the net. The resizer, which builds a net's tree from
the global routes, found only the load that shares the driver's grid cell (`place8635/A`) and
stopped. In r45 the first round's setup repair resized 5 cells (1 up,
4 to another Vt) and built no tree from the routes. The second round built one for `_07266_` in its
first iteration. The net's driver is a register on a clock net, whose cell family the rounds may
not resize. The release runs r46, r47 and r48 run the same code and did not stop there.

Two more copies of the probe asked the router whether it has routes (`grt::have_routes`), which
reads the database guides into it when it holds none, one before and one after
`global_route -start_incremental`. Both printed 1, and the setup repair then ended without the
error. It swapped two cells to another Vt and printed no `repair_net` message, so it built no tree
from the routes at all. Why the move order differs with the routes read was not traced.

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   13.985 |     -831.1 |        0.0 |      2 | g_lane\[0\].u_lane.prod
       final |       0 |       2 |        0 |      0 |     0 |    +0.0% |   21.610 |     -831.1 |        0.0 |      0 | g_lane\[2\].u_lane.prod
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

The probes did not go on to place and route the repair. The change was not put into the flow. With
the guides read, the router holds every net's route through the rounds, and the routes of the
repaired nets at `global_route -end_incremental` can come out differently, so the release database
would have to be built and signed off again. It stays listed as open.
