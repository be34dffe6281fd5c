Release 1.3 release runs
========================

Two runs of `make signoff` (8 threads, the release count) side by side, each in a clean clone of
28aece7 with an empty build folder and an empty HOME: r36 in `/var/cache/sennar_drp/r36` and r37 in
`/var/cache/sennar_drp/r37`, both started at 08:06:42 UTC. Both ran uninterrupted and exited 2, r36 after 3 h 3 min 18 s and r37 after 3 h 2 min 41 s, because
the 1.3 sign-off failed (below). Every other step of both runs passed, the project's scripts on
both databases included, and both printed the same hashes.

Rebuilt 1.2 database
--------------------

Both runs rebuilt the 1.2 database and signed it off before the change:

.. code-block:: text

   SIGNOFF PASS sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release hash: c16e07b400fb31e2cd97ca1d270e212dfe27a47c0f01e4199ff5c0a3328b9715  final.def
   release hash: 71c68c4cd90dd3175bcfc0da3a5446e1c2b8bacaf1c224522569ff4722a8d71c  final.gds
   release_hash: release 1.2 in doc/release.rst
   release_hash: PASS

Every project script passed on both 1.2 databases. Stage times of r36: synthesis 118 s, placement
382 s, clock tree 206 s, routing 1,559 s, ECO 98 s and its route and repair rounds 1,949 s, fill
81 s, hand-off views about 4 minutes.

Change
------

The copy took 5 s, its synthesis 134 s and the metal-only stage 628 s.

.. code-block:: text

   metal_eco: read build/flow/final.odb, 133200 instances, 57196 nets
   metal_eco: 10 spare cells in eco/stat_clear/patch_list.tsv
   metal_eco: every row names a free spare, its own pins, known nets and cells within 25 um
   metal_eco: 10 spares connected, 25 nets changed, old drivers taken off: _92898_/Y
   metal_eco_route: 93261 patches on 40827 nets
   metal_eco_route: 57178 nets held, 57172 of them routed
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   metal_eco_route: detailed route left 0 violations
   metal_eco_route: 57178 held nets kept their wires, 0 changed
   metal_eco_merge: the route left the other 57178 nets as they were
   metal_eco_merge: 431 pins in the database's order
   metal_eco_merge: 25 changed nets, 594.0 um of wire
   synth_diff: 1 endpoints and 0 named nets differ; 0 endpoints and 0 nets outside u_frontend, 0 unmatched registers
   differs u_frontend.stat_error$_SDFF_PP0_: 127 gates before, 144 after
   eco_cone: 693 registers compared, 1 differ
   eco_cone: PASS only the expected registers differ
   eco_cone: 10 patch rows applied to build/flow/final.v
   eco_cone: 1 registers compared, 0 differ
   metal_eco_refusals: all 6 bad lists refused

Sign-off of 1.3
---------------

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   ERROR routing      5 of 6 items passed
           error rules: openroad exited with -11: 18# _start in /usr/local/bin/openroad.bin; see build/signoff/stat_clear/routing/tile17.log
   PASS  slack        54 of 54 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL sennar_drp (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

Both runs ended the same way. The router check's tile process stopped on signal 11 right after
`[INFO DRT-0150] Reading design.`, in r36, in r37 and in a `--release` run on r36's database, while
the same check had passed on t13's database, whose merge read the layout from the LEF. At 28aece7
the merge read it into the release database's own libraries after destroying the release block,
to keep the layer and via resistances that the flow had set. Those libraries also keep the router's
access points, which then point into a block that no longer exists, and the router crashed on them,
as in trial e1. 1304d32 reads the layout from the LEF again and copies the release database's layer
and via parasitics into its technology. Run on r36's own edit and route files, the fixed merge
wrote the same `final.def` (196167e9...), its extraction gave the clock leaf net
`clknet_leaf_2_clk_regs` 867.2 ohm as in 1.2 and in r36, and sign-off's router check passed on the
result, alone and then in a whole run of the 1.3 configuration (with r36's netlist of the copy and
r36's stream):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 327 s
   PASS  routing      6 of 6 items passed, 422 s
   SIGNOFF PASS sennar_drp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check of the 1.3 sign-off passed in both runs: `frozen` with 0 cells added, removed,
moved or resized and 25 nets rerouted, `equiv` against the changed netlist, `rtl` against the
changed RTL, `gatesim` with the changed bench on the layout's netlist, coverage 99.7% of lines and
99.5% of branches, mutants 30 of 30 and 19 of 20, setup +21.1 ps at SS and hold +6.9 ps at FF in
every mode, static drop 2.22% (VDD) and 1.92% (VSS), and `record` within 2% of runs/signoff.csv.

The worst hold path at FF is that of 1.2, a bank's write data from `u_fill.beat_data[20]`, 0.1 ps
less than in 1.2 for the coupling of `net7582` and `net7292`, which the change routes again past the
fill engine. The worst setup path is that of 1.2 at +21.1 ps.

Hashes
------

.. code-block:: text

   r36  196167e92bbad91612f4e4f3e41e1aaf1f9ee33e153494cb48947dc05915f817  final.def
   r36  3ad6f5839f713508fba1118647632fecc2421a2c986f25725dfe02292b1482ec  final.gds
   r37  196167e92bbad91612f4e4f3e41e1aaf1f9ee33e153494cb48947dc05915f817  final.def
   r37  3ad6f5839f713508fba1118647632fecc2421a2c986f25725dfe02292b1482ec  final.gds

t13, at 59f9498, had the same hashes: the two later fixes of the merge change the database but not
its DEF or stream. The 1.3 abstract equals 1.2's (`df5431d5...` in r35, r36 and r37).

Deck
----

`signoff run signoff/sennar_drp_stat_clear.toml --only drc --seed 2` and `--seed 3` on r36's
database, each with its own `--out`, passed (0 judged markers). With the default draw of the
sign-off run, `scripts/drc_windows.py` counts:

.. code-block:: text

   stat_clear and stat_clear_seed2: 21 windows in both
   stat_clear and stat_clear_seed3: 18 windows in both
   stat_clear_seed2 and stat_clear_seed3: 21 windows in both
   together: 128 distinct windows of 297 (43.1%) in 3 draws

169 windows were not drawn, and whether the drawn ones hold the change's wires was not checked.

Project scripts on the 1.3 database
-----------------------------------

Every project script of the 1.3 steps passed in r36 (r37 ran the same steps):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - `scripts/clock_report.tcl`, SS / TT / FF
     - insertion 392.5 to 439.0 ps at SS, skew 46.5 / 47.8 / 51.1 ps, port registers within
       21.6 / 15.6 / 15.8 ps of the mean, clock pin slew 51.8 / 48.3 / 47.8 ps, as on 1.2
   * - `scripts/check_spares.tcl` with the patch list
     - groups 07 and 00 as placed with the 10 spares connected as listed, every other spare as
       placed, 676 of 56,717 instances (1.19%), every register within 22.9 um of a group with an
       unused cell of every kind
   * - `scripts/count_instances.tcl`
     - 56,717 instances without fill, decap, taps and endcaps, every instance classed, as on 1.2
   * - `scripts/check_cells.tcl`
     - SLVT 12.5%, gated flops 6,641 of 7,170 (92.6%)
   * - `scripts/check_floorplan.tcl` with chains
     - passes
   * - `scripts/scan_shift/run.sh`
     - `SCAN_SHIFT PASS`, 14,398 output bits and 21,510 flop states checked on 16 chains
   * - `scripts/reset_x/run.sh`
     - every control output known from cycle 4 after reset
   * - `scripts/power/run.sh`
     - 26.35 mW of standard cells at full load, idle 8.3%, quarter 33.1%, straddle passes
   * - `scripts/eco_paths.tcl`, SS and FF
     - worst setup through a spare +244.3 ps (from `u_frontend.region_valid`), worst hold +67.4 ps
       (from `u_fill.axi_error_reg`), so no hold buffer or BUFx6f of a group was used
   * - `make stat-clear-cone`, `make stat-clear-synth-diff`, `make stat-clear-refusals`
     - pass (above)

Not run or not finished
-----------------------

* `--release` on the 1.3 database: the run on r36's database was stopped once its router check had
  crashed as in the sign-off runs. On t13's database it passed.
* A release run of 1304d32. Its merge was run on r36's files and checked with the router check
  alone.

