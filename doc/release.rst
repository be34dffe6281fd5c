Release 1.0
===========

Release 1.0 of `sennar_drp` is the hardened block at the commit that this file is part of: the
RTL, the testbench, the constraints of the three modes, the flow scripts that rebuild the routed
database, and the hand-off that `make handoff` builds from it. The routed database and the hand-off
files are not kept in the repository. You rebuild them with `make signoff` and `make handoff`.

Status
------

Release 1.0 is signed off. One `make signoff` in a clean clone, pulled to later commits that
changed only the ECO's repair rounds, the pending list and the drop-map script, built every stage,
the GDS and the hand-off folder, and sign-off on its database gave SIGNOFF PASS with the project's
own scripts passing; `signoff run signoff/sennar_drp.toml --record` wrote runs/signoff.csv from that
database, and `signoff run signoff/sennar_drp.toml --release` passed on it (runs/r21_eco_rounds.rst).
Since then, a `make signoff` of b984136 in a fresh clone with an empty build folder ran
uninterrupted in 3 h 0 min 29 s at 8 threads and exited 0, with SIGNOFF PASS (28 passed,
`setup_slack_ns=0.019602 hold_slack_ns=0.009923 power_mw=119.2`) and the project's scripts passing
with the figures below. That run was made outside this repository's records, and its logs are not
kept.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, one module per file, top `sennar_drp`
     - `rtl/`
   * - self-checking testbench with 12 runs, reference model and cases
     - `tb/`, `model/`, `tests/cases/`
   * - constraints of the modes func, shift and mbist
     - `constraints/`
   * - synthesis, floorplan, scan, power grid, placement, clock tree, routing and ECO stages
     - `flow/`, `Makefile`
   * - sign-off configuration, locked limits and the sign-off record
     - `signoff/`, `runs/signoff.csv`
   * - specification, interface, unit notes, integration notes and design review
     - `doc/`
   * - run table and run records
     - `runs/`
   * - GDS, abstract LEF, netlist, SPEF, one SDC a mode, Liberty at SS, TT and FF
     - `make handoff`, into `build/flow/handoff`

Sign-off figures
----------------

These figures come from the sign-off of the release database (r21).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
   * - die
     - 324.0 x 81.0 um, 4.00:1, 53.04% utilization
   * - setup slack, SS / TT / FF
     - +19.6 / +170.6 / +240.0 ps
   * - hold slack, SS / TT / FF
     - +32.0 / +22.6 / +9.9 ps
   * - clock skew and mean arrival at SS
     - 42.6 ps, 391 ps (latest clock pin 417.6 ps)
   * - port registers from the mean, SS / TT / FF
     - 19.1 / 19.9 / 21.5 ps
   * - clock pin slew at TT
     - 59.7 ps
   * - static drop, VDD / VSS
     - 2.22% / 1.94%
   * - power on the workload at TT
     - 119.2 mW
   * - judged deck markers
     - 0, in 60 of 297 windows, and 0 on seeds 2 and 3
   * - instances without fill, decap, taps and endcaps
     - 64,898

Known misses and weaknesses
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - clock pin slew 59.7 ps at TT, against 60 ps
     - passes with 0.3 ps to spare on clknet_delay_422; the slew repair keeps the cells on clock
       nets and their routes (r21), so a later repair may not move it, but a new route of that net
       may
   * - a clean clone pulled to later commits during the release run
     - the commits changed only the ECO's repair rounds, the pending list and the drop-map
       script; an uninterrupted `make signoff` of one commit from an empty build folder was not run
   * - 10,883 hold buffers, 17% of the cells
     - scan hops between clock branches; chain order by clock leaf not done (r16)
   * - deck run on 60 of 297 windows a draw
     - on the release database the default draw and seeds 2 and 3 gave 0 judged markers (r21);
       the windows that the three draws cover together are not reported
   * - minimum clock-to-output of the timing models 7.5 to 13.1 ps later than flat timing at FF
     - one delay an arc, taken from the late paths (r17, r21)
   * - SRAM timing and power from typical-only views
     - the SRAM models have one typical view, so their paths and power are estimates
   * - mutant 101 survives
     - changes no output, shown by a lockstep simulation (r05)
   * - full-load power without the partial-sum macros' dynamic power
     - the sustained workload has one group in every slice, which by the specification never reads
       or writes these macros (r18); a workload of straddling regions was not measured
   * - the ECO's clock leaf split is timed on estimated wires before hold repair
     - on an earlier database a split copy placed far from its buffer left -24.9 ps of hold at FF
       after extraction; on the signed-off database one split passed
   * - the stuck-bit BIST case covers the offset store only
     - the other SRAM types are not shown to catch a fault

Release 1.1
===========

Release 1.1 takes out the area and power that release 1.0 spent on hold repair, keeps every
margin and target of 1.0, and mends the review findings on the hand-off. The RTL and the testbench
are those of 1.0. The flow changes are:

* The scan chains are restitched by clock leaf once the tree is built
  (`flow/scripts/scan_order.tcl`), so 6,253 of the 7,076 hops share a leaf, against 2,553.
* Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67.
* The hold margin of each stage follows its measured estimate-to-extraction gap: 4 ps at the
  clock tree, 8 ps at global route, in the ECO stage and in the repair rounds on their own
  extraction (runs/r22_hold_breakdown.rst, runs/r28_release_1_1.rst).
* The tree's balancing delay cells are SLVT BUFx2 put ahead of a branch's driver, each driving one
  clock input, in place of BUFx12 chains after the driver (runs/r26_delay_cells.rst).
* The ECO splits clock leaves over 54 ps at either corner, feeding a copy of a leaf buffer from a
  copy of its delay cell; it reads the constraints again on the extraction so that the port budgets
  count from the register that sign-off picks. Its repair rounds mend setup under 15 ps at SS and
  hold under 5 ps at FF, buffer every extracted slew violator off the clock nets beside its
  driver, route incrementally and, where that stops with DRT-1231, route every signal net again
  from its guide (runs/r27_eco_reroute.rst, runs/r29_release_1_1.rst).
* Each output of the timing models has an early and a late clock arc, and the input checks leave
  out the driving cell (runs/r23_handoff_models.rst).

Status
------

Release 1.1 is signed off at commit eb4bb81. `make signoff THREADS=12` in a clean clone of
eb4bb81 with an empty build folder and an empty HOME ran uninterrupted in 1 h 31 min 10 s (r31). Sign-off
gave `SIGNOFF PASS sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, and the project's own scripts passed on the same database. On that database
`signoff run signoff/sennar_drp.toml --record` wrote runs/signoff.csv with no change to the
committed file, `signoff run signoff/sennar_drp.toml --release` passed, `make handoff` and
`make handoff-compare` passed, and the deck's seeds 2 and 3 gave 0 judged markers
(runs/r31_release_1_1.rst).

Six full runs of 1.1 were made, each `make signoff` in a clean clone with an empty build folder:

* r24 (fe0dc51): SIGNOFF FAIL on setup at SS (-16.7 ps, port budget reference) and the record.
* r25 (b1f67d1): stopped in the ECO's first repair round with DRT-1231.
* r28 (4828c22): SIGNOFF FAIL on hold (-4.1 ps at FF), one slew pin and the record; clock skew
  81.8 ps at SS against the 60 ps target.
* r29 (0477eb6): SIGNOFF FAIL on electrical (4 pins 2.9 to 5.3 ps over the 320 ps slew limit)
  and the record; clock skew 82.9 ps at SS.
* r30 (4e067a5): SIGNOFF PASS; the instance count failed on 11 slew buffers that no class named.
* r31 (eb4bb81): SIGNOFF PASS, and every script of the project passed.

Before and after
----------------

The 1.1 column comes from r31 (eb4bb81).

.. list-table::
   :header-rows: 1

   * - figure
     - target of 1.1
     - 1.0 (r21)
     - r31
   * - hold buffers
     - at most 3,000
     - 10,883
     - 1,249
   * - instances without fill, decap, taps and endcaps
     - at most 57,000
     - 64,898
     - 55,406
   * - standard-cell power at full load, TT
     - at most 27.3 mW
     - 28.73 mW
     - 25.36 mW
   * - idle and quarter load
     - 15% and 40% of full load
     - 8.3%, 33.1%
     - 7.1%, 32.2%
   * - setup at SS, hold at FF (sign-off)
     - at least +15 ps and +5 ps
     - +19.6, +9.9 ps
     - +23.9, +8.1 ps
   * - clock skew and latest clock pin at SS
     - 60 ps, 450 ps
     - 42.6 ps, 417.6 ps
     - 59.2 ps, 425.8 ps
   * - worst clock pin slew, TT / FF
     - at most 57 ps
     - 59.7 / 59.9 ps
     - 51.1 / 51.1 ps
   * - SLVT share, gated flops
     - 32%, 90%
     - 9.5%, 93.6%
     - 11.0%, 93.6%
   * - static drop, VDD / VSS (sign-off)
     - 2.4%
     - 2.22% / 1.94%
     - 2.19% / 1.91%
   * - cell area (sign-off)
     -
     - 8,544.2 um2
     - 7,802.7 um2
   * - slew pins over the limit (sign-off)
     - 0
     - 0
     - 0
   * - timing models against flat timing
     - no arc optimistic beyond 1 ps
     - 23 of 44 arcs optimistic at SS, 19 at FF
     - 0 of 44 at both
   * - judged deck markers, windows of three draws together
     - 0
     - 0, 127 of 297
     - 0, 128 of 297
   * - power on the workload at TT (sign-off)
     -
     - 119.2 mW
     - 115.6 mW

Known weaknesses of 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - clock skew 59.2 ps at SS against the 60 ps target
     - passes by 0.8 ps; the latest pin is the port register u_packer.u_pool_slice.out_data[55]
   * - DRT-1231 in an incremental route of the repair rounds
     - cause not known; the round is run again with every signal net routed from its guide (r27,
       r29); r30 and r31 did not meet it
   * - a repair round that adds nothing routes again
     - about 5 minutes a round
   * - deck run on 60 of 297 windows a draw
     - the default draw and seeds 2 and 3 cover 128 of the 297 windows together, with 0 judged
       markers (r31)
   * - straddling-load power below full load
     - the locked bench has no straddling case heavier than regions 30 to 36 (16.26 mW of standard
       cells, r31); no true upper figure was measured
   * - SRAM timing and power from typical-only views
     - the SRAM models have one typical view, so their paths and power are estimates
   * - a 2 ps guard band on the models' late arcs
     - a 4 fF difference on the m_axi_rready port net between the writing session and `sta`,
       cause not found (r23)
   * - mutant 101 survives
     - changes no output, shown by a lockstep simulation (r05)

Release 1.2
===========

Release 1.2 designs spare cells into the base layers, so that a later functional change can be
made in the metal and via layers alone, and makes the release database rebuild exactly from its
commit, since such a change starts from that database. The RTL and the testbench are those of 1.0
and 1.1. The flow changes are:

* The placement stage builds groups of 26 spare cells after its tie repair
  (`flow/scripts/spares.tcl`), 26 groups on the release database, each with one TIEHI and one TIELO
  of its own, fixed in place and kept off every later repair. Every register lies within 25 um of a complete group
  (`scripts/check_spares.tcl`). The integration notes give the kinds, their flavours and the
  procedure for a metal-only change.
* The routing stage balances the clock tree again on its global routes, and every SRAM clock pin
  has a buffer of its own (runs/r32_clock_balance.rst).
* Every stage digests the thread count. The Makefile's `RELEASE_THREADS` is 8, `make signoff`
  refuses another count and prints the SHA-256 of `final.def` and `final.gds`, and the GDS is
  written without its write time.
* `scripts/clock_report.tcl` holds every clock target of the release and fails on each miss, and
  `make worst-paths` summarises sign-off's worst setup and hold path of each mode.

Status
------

Release 1.2 is signed off at commit b8a411c. Two runs of `make signoff` at the release count of 8
threads, each in a clean clone of b8a411c with an empty build folder and an empty HOME, ran side by
side and uninterrupted, in 1 h 55 min 42 s (r33) and 1 h 54 min 48 s (r34). Both gave `SIGNOFF PASS
sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, the project's own
scripts passed on both databases, and both printed the same hashes of `final.def` and `final.gds`
(runs/r33_release_1_2.rst). On r33's database `signoff run signoff/sennar_drp.toml --record` wrote
runs/signoff.csv, `--release` passed, and `make handoff` and `make handoff-compare` passed.

The clock changes were first tried on release 1.1's placement (r32, runs/r32_clock_balance.rst).

Release databases
-----------------

Each release is built at one thread count, and a database built at another count is another
layout. The GDS of 1.0 and 1.1 carries the time it was written, so only their DEF hash repeats in
another run. From 1.2 on, `make signoff` prints both hashes.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - threads
     - SHA-256 of `final.def`
     - SHA-256 of `final.gds`
   * - 1.0
     - b984136 (the hashes are those of r21's database, from a clone at 096ae42)
     - 8
     - `ece637383025d067429fee8f41f8b73071598765013e5075d50d976407eabc66`
     - `6f4735ac0e6072b9e3825b3f60453dd5a21c988e72b10a046aea44a235e1fd73` (with its write time)
   * - 1.1
     - eb4bb81
     - 12
     - `884e0c04e82245266d7ece36d24d979312f744a55c7c905f1550181171842ba2`
     - `1e9e29fe6b85d0acef375a3e265f4c054aa29753fb7beda2156992318cb9e235` (r31, with its write time)
   * - 1.2
     - b8a411c
     - 8
     - `c16e07b400fb31e2cd97ca1d270e212dfe27a47c0f01e4199ff5c0a3328b9715`
     - `71c68c4cd90dd3175bcfc0da3a5446e1c2b8bacaf1c224522569ff4722a8d71c`
   * - 1.3 (not signed off)
     - 28aece7 (r36, r37)
     - 8
     - `196167e92bbad91612f4e4f3e41e1aaf1f9ee33e153494cb48947dc05915f817`
     - `3ad6f5839f713508fba1118647632fecc2421a2c986f25725dfe02292b1482ec`
   * - 1.4 (not signed off in full)
     - 487facb (r39, r40)
     - 8
     - `7878c9b350dc6069ddcf9f3d060521bd3809ec2280cf7fb3d3a58cd67264098c`
     - `ddebb09aefa8231a57475944d2e7d968d5853a659cd4f90166b0ce1ca0d26bee`

Before and after
----------------

The 1.2 column comes from r33 (b8a411c), with the project's scripts unless a row names sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - target of 1.2
     - 1.1 (r31)
     - 1.2 (r33)
   * - spare cells
     - 0.8% to 1.5% of the instances
     - none
     - 676 in 26 groups, 1.19%
   * - registers from a complete spare group
     - at most 25 um
     -
     - 22.9 um at worst
   * - instances without fill, decap, taps and endcaps
     - at most 57,000, spares included
     - 55,406
     - 56,717
   * - hold buffers
     - at most 3,000
     - 1,249
     - 1,374
   * - standard-cell power at full load, TT
     - at most 27.3 mW
     - 25.36 mW
     - 26.35 mW
   * - idle and quarter load
     - 15% and 40% of full load
     - 7.1%, 32.2%
     - 8.3%, 33.1%
   * - setup at SS, hold at FF (sign-off)
     - at least +15 ps and +5 ps
     - +23.9, +8.1 ps
     - +21.1, +7.0 ps
   * - clock skew and insertion at SS
     - 50 ps, 450 ps
     - 59.2 ps, 425.8 ps
     - 46.5 ps, 439.0 ps
   * - port registers from the mean, SS / TT / FF
     - at most 25 ps
     - 29.9 / 29.7 / 30.9 ps
     - 21.6 / 15.6 / 15.9 ps
   * - worst clock pin slew, SS / TT / FF
     - 60 / 57 / 57 ps
     - 64.9 / 51.1 / 51.1 ps
     - 51.8 / 48.3 / 47.8 ps
   * - clock network power at full load, TT
     -
     - 7.53 mW
     - 8.29 mW
   * - SLVT share, gated flops
     - 32%, 90%
     - 11.0%, 93.6%
     - 12.5%, 92.6%
   * - static drop, VDD / VSS (sign-off)
     - 2.4%
     - 2.19% / 1.91%
     - 2.22% / 1.92%
   * - cell area (sign-off)
     -
     - 7,802.7 um2
     - 7,947.6 um2
   * - power on the workload at TT (sign-off)
     -
     - 115.6 mW
     - 116.5 mW
   * - timing models against flat timing
     - no arc optimistic beyond 1 ps
     - 0 of 44 at both
     - 0 of 44 at both
   * - second clean run
     - same `final.def` and `final.gds`
     - the same `final.def` (r30, r31)
     - the same `final.def` and `final.gds` (r33, r34)

Worst paths
-----------

Sign-off's worst paths on r33 (`make worst-paths`):

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - slack
     - start point
     - end point
     - logic cells, buffers
     - clock skew
   * - func, mbist
     - setup at SS
     - +21.1 ps
     - `u_tilebuf.lane_pixel[47]`
     - `g_lane[5].u_lane.product[0][15]`
     - 17, 2
     - -45.5 ps
   * - func, shift, mbist
     - hold at FF
     - +7.0 ps
     - `u_fill.beat_data[20]`
     - `u_tilebuf.g_bank[1].u_bank.u_macro` (`wd_in[20]`)
     - 1, 1
     - +38.6 ps
   * - shift
     - setup at SS
     - +6,539.1 ps
     - `m_axi_rdata[99]`
     - `u_fill.u_r_slice.out_data[99]`
     - 3, 3
     - -55.9 ps

The setup path is the lanes' 8 by 9 multiply, and the hold path a bank's write data with the SRAM's
50 ps hold time. runs/r33_release_1_2.rst gives their largest stages and what would be tried next.

Known weaknesses of 1.2
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - insertion 439.0 ps at SS against 450 ps
     - the balancing on the global routes delays early branches up to the latest, so the east end's
       own latency sets the insertion; 11 ps are left (r32 read 449.6 ps on 1.1's placement)
   * - skew at FF 51.1 ps
     - the target is set at SS (46.5 ps); sign-off's `clock_skew_ns` figure is the FF one
   * - clock network power 8.29 mW against 7.53 mW in 1.1
     - 439 delay cells of the second balancing; the standard cells stay within 27.3 mW
   * - hold at FF +7.0 ps
     - 2 ps over the +5 ps target, at the ECO's repair margin
   * - spare register size
     - the registers can't be dont_touch, so their SDFHx1 rests on their scan hops' slack and on
       `make spare-check`, which fails on any other master
   * - DRT-1231 in an incremental route of the repair rounds
     - cause not known; r30, r31, r33 and r34 did not meet it
   * - a repair round that adds nothing routes again
     - about 5 minutes a round
   * - deck run on 60 of 297 windows a draw
     - no other seed was run on the 1.2 database
   * - straddling-load power below full load
     - the locked bench has no heavier straddling case (17.09 mW of standard cells, r33)
   * - SRAM timing and power from typical-only views
     - their paths and power are estimates
   * - mutant 101 survives
     - changes no output, shown by a lockstep simulation (r05)
   * - no metal-only change has been made
     - the procedure in the integration notes is written, not yet run on a real change

Release 1.3
===========

Release 1.3 adds the status-clear packet (type 4, :doc:`interface`) so that the NPU's driver can
clear `stat_error` without a reset. It is a metal-only change of the release 1.2 database: 10 of
its spare cells, in groups 07 and 00 beside the front end, carry the new next state of
`stat_error`, and only wires and vias of M1 to M6 and V1 to V5 change. Every cell keeps its master
and place, and M7, V7, M8, V8 and M9 keep every shape.

The 1.2 design stays as committed, so `make` rebuilds its database bit for bit. The change is kept
in `eco/stat_clear/`: patches to the RTL, the reference model with its cases and the testbench,
which make applies to a copy in `build/stat_clear/src`, the copy's design file, and the patch list
that the metal-only stage `flow/metal_eco.sh` reads. The procedure is in the integration notes.

* The copy is synthesized for sign-off's `equiv` reference, and `scripts/eco_cone.py` proves that
  only `u_frontend.stat_error` of the front end's 693 registers changes its next state, and that
  the patched 1.2 netlist computes the new one.
* The metal-only stage refuses a cell that is not a spare, a spare used twice, a spare beyond 25 um
  of its nets' cells, and an unknown cell, net or pin. It routes the 25 changed nets in a scratch
  database with every other net held, and merges their routes into the edited layout.
* signoff/sennar_drp_stat_clear.toml repeats the 1.2 configuration but for `files` and `design`,
  and adds a `[frozen]` table on the rebuilt 1.2 `final.odb` that keeps the base layers, pins,
  pin order, outline and clock tree, and M7, V7, M8, V8 and M9, with goals of no cell added,
  removed, moved or resized and at most 25 nets rerouted.
* `scripts/check_release_hash.py` compares the rebuilt 1.2 `final.def` and `final.gds` with the
  hashes above and fails on a mismatch.

Status
------

Release 1.3 is built and checked, but not signed off. Two runs of `make signoff` at the release
count of 8 threads, each in a clean clone of 28aece7 with an empty build folder and an empty HOME,
ran side by side and uninterrupted (r36 and r37). In each, the rebuilt 1.2 database had the 1.2
hashes and `signoff run signoff/sennar_drp.toml` gave `SIGNOFF PASS sennar_drp: 29 passed` on it.
On the 1.3 database `signoff run signoff/sennar_drp_stat_clear.toml` passed 29 checks, `frozen`
judged among them, and ended with `SIGNOFF FAIL`, because its router check crashed (signal 11) while
reading the database: `ERROR routing 5 of 6 items passed`. Both runs wrote the same 1.3
`final.def` and `final.gds` (runs/r36_release_1_3.rst).

The crash came from the metal-only stage's merge step at 28aece7, which read the merged layout into
the release database's own libraries, whose access points still pointed at the removed block.
Commit 1304d32 reads the layout into a database of its own from the LEF and copies the release
database's layer and via parasitics into it. On r36's route the fixed merge writes the same
`final.def`, its clock leaf net extracts to the same 867.2 ohm, and the whole 1.3 sign-off passes on
it (`SIGNOFF PASS sennar_drp: 30 passed`), outside a release run. No release run of 1304d32 was
made. Two faults at the entry into reset were found in the 1.2 RTL before that (doc/design_review.rst,
findings 22 and 23), and their mend changes the base layers, so release 1.4 is a new layout of the 1.2
RTL with the mend, without the status clear. Release 1.3 stays unsigned and is not handed off. Its
patches, the metal-only stage and its scripts stay in the repository outside the build and CI, and
they run at commit d791698.

The 1.3 hashes below are those of r36 and r37.

Before and after
----------------

The 1.2 column comes from r33 (b8a411c), the 1.3 column from r36's 1.3 database (28aece7), with the
project's scripts unless a row names sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - target of 1.3
     - 1.2 (r33)
     - 1.3 (r36)
   * - spare cells used
     - from groups within 25 um
     - none
     - 10 of 676, groups 07 and 00
   * - registers from a group with an unused cell of every kind
     - at most 25 um
     - 22.9 um
     - 22.9 um
   * - instances without fill, decap, taps and endcaps
     - those of 1.2
     - 56,717
     - 56,717
   * - cells added, removed, moved, resized (sign-off `frozen`)
     - 0
     -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off `frozen`)
     - at most 25
     -
     - 25, no other net
   * - wire of the changed nets
     -
     -
     - 594.0 um on M2 to M6
   * - setup at SS, hold at FF (sign-off)
     - at least +15 ps and +5 ps
     - +21.1, +7.0 ps
     - +21.1, +6.9 ps
   * - paths through the spares, setup at SS and hold at FF
     - +15 ps, +5 ps
     -
     - +244.3, +67.4 ps
   * - clock insertion and skew at SS
     - 450 ps, 50 ps
     - 392.5 to 439.0 ps, 46.5 ps
     - 392.5 to 439.0 ps, 46.5 ps
   * - SLVT share, gated flops
     - 32%, 90%
     - 12.5%, 92.6%
     - 12.5%, 92.6%
   * - standard-cell power at full load, TT
     - at most 27.3 mW
     - 26.35 mW
     - 26.35 mW
   * - power on the workload at TT (sign-off)
     -
     - 116.5 mW
     - 116.5 mW
   * - hand-off abstract
     - equal to 1.2's
     -
     - equal (df5431d5...)
   * - second clean run
     - same `final.def` and `final.gds`
     - r33, r34
     - r36, r37

Masks
-----

`make stat-clear-gds-diff` compared the 1.2 and 1.3 streams layer by layer:

.. code-block:: text

   differing layers: 19/0 (M1 drawing), 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing),
   30/0 (M3 drawing), 35/0 (V3 drawing), 40/0 (M4 drawing), 45/0 (V4 drawing), 50/0 (M5 drawing),
   55/0 (V5 drawing), 60/0 (M6 drawing)

The change therefore needs new masks for M1 to M6 and V1 to V5. V6, M7, V7, M8, V8, M9 and every base
layer keep every shape. M1 changes where the new vias to the spares' pins land. r36 and r37 gave this
list, and so did t13, whose 1.3 `final.gds` has their hash.

Known weaknesses of 1.3
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - an AXI error's latency to `stat_error` has no fixed bound
     - a beat waits behind the bank arbiter as long as samples of its half issue (275 cycles in the
       bench's runs), not about 19 cycles as planned; doc/interface.rst gives the exact window on
       the first burst after idle and two bounds at the ports otherwise
   * - insertion 439.0 ps at SS, the latest pins three partial-sum tag registers
     - a shift chain whose only load is a select at the front end drew them 217 um west of their
       branch; a metal-only change can't move them. The next base-layer release would move each
       register over 150 um from its gate's median to that branch (runs/r33_clock_findings.rst)
   * - clock network power 8.29 mW against 7.53 mW in 1.1
     - 439 delay cells of the second balancing, 0.52 mW; the next base-layer release would bring the
       late end down at the tree stage instead, an estimated 0.2 to 0.3 mW
   * - hold at FF +6.9 ps
     - under 2 ps over the +5 ps target, at the ECO's repair margin of 1.2
   * - the 1.3 power figures come from the 1.2 bench's runs
     - the power script reads the checkout's bench and cases, which send no status clear; the
       workload case is the same in both
   * - the 1.3 database lists its instances and nets in another order than 1.2's
     - it is read from a DEF, so its netlist (`final.v`, the hand-off netlist) has the cells of 1.2
       in another order; the pins and the abstract keep 1.2's order
   * - the deck ran on 128 of 297 windows
     - three draws (default, seeds 2 and 3) on the 1.3 stream
   * - the synthesis comparison outside the front end rests on random values
     - `scripts/synth_diff.py` runs 262,144 vectors over the whole netlist; the proof of
       `scripts/eco_cone.py` covers the front end's 693 registers, and sign-off's `equiv` the whole
       layout against the new netlist
   * - straddling-load power below full load, SRAM views typical-only, spare register size,
       DRT-1231 cause unknown, mutant 101
     - as in 1.2

Release 1.4
===========

Release 1.4 mends two faults of the 1.2 RTL at the entry into reset (doc/design_review.rst,
findings 22 and 23) and is laid out anew from that RTL. It does not contain the status clear of
release 1.3.

* The pin slices of the region stream, the AR and R channels and the pooled stream clear their
  valid, ready and spare entry from the root reset register, one edge ahead of their units, and
  every coarse clock gate is forced open from the pin register. `rgn_ready`, `pool_valid`,
  `m_axi_arvalid` and `m_axi_rready` are then low from the first cycle of the units' reset.
* `test_mode` reaches the SRAM wrappers and the tile buffer's read-pending register through one
  register of the clock controller, which takes the pin only while the units are in reset and is
  kept out of the scan chains (`non_scan_registers` in flow/settings.tcl). `bist_enable` follows
  `mbist_mode` as the BIST controller takes it in reset. Offset writes still under way when
  `rst_n` falls are no longer blocked when either mode changes in the first cycles of reset.
* The bench checks the four handshake outputs low from R + 3 in every reset of every run, and the
  `mbist_reset` run holds the tests of both faults. The `idle` and `quarter` runs raise
  `mbist_start` in func mode, and the `mbist` runs raise it again after the BIST ends. The macro
  models' idle check starts at the ninth clock edge, since the bench's test mode no longer holds the
  SRAMs disabled from time 0.

Status
------

Release 1.4 is built and checked, but not signed off in full. Two runs of `make signoff` at the
release count of 8 threads, each in a clean clone of 487facb with an empty build folder and an
empty HOME, ran side by side and uninterrupted, in 3 h 36 min 19 s (r39) and 3 h 35 min 55 s (r40),
and printed the same hashes of `final.def` and `final.gds` (runs/r39_release_1_4.rst). Both ended
with exit 2: sign-off failed `gatesim` (27 passed), because the macro models' idle check counted
SRAM enables from time 0, and the instance count, the power script and the clock report failed.

Commit 8b85572 starts the idle check at the ninth edge, and 711cbe5 gives the instance count the
ECO's mended hold buffers and leaves drivers without a load out of the power script's parasitic
share. Neither changes an input of the layout. On r39's database at those commits
`signoff run signoff/sennar_drp.toml --release` gives `SIGNOFF PASS sennar_drp: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, and the instance count and the power script
pass. The clock report still misses skew (62.0 ps at SS, 50 ps), insertion (485.1 ps at SS, 450 ps)
and the port registers (27.8 ps at FF, 25 ps), which signoff/pending lists. `make handoff-compare`
passed on r39's hand-off views. No single `make signoff` of the head commit has run.

Before and after
----------------

The 1.2 column comes from r33 (b8a411c), the 1.4 column from r39 (487facb), with the project's
scripts unless a row names sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - 1.2 (r33)
     - 1.4 (r39)
   * - rgn_ready, pool_valid, m_axi_arvalid, m_axi_rready in R + 3 of a reset
     - low
     - 1 where they were 1 before
     - low (bench, every reset)
   * - offset words written when `test_mode` or `mbist_mode` rises in R to R + 2
     - every word
     - 22 to 24 of 25
     - every word (bench, 18 cases)
   * - sign-off
     - SIGNOFF PASS
     - 29 passed
     - 29 passed (`--release`, at 8b85572)
   * - setup at SS, hold at FF (sign-off)
     - at least 0
     - +21.1, +7.0 ps
     - +18.8, +8.0 ps
   * - clock insertion and skew at SS
     - 450 ps, 50 ps
     - 392.5 to 439.0 ps, 46.5 ps
     - 423.0 to 485.1 ps, 62.0 ps
   * - port registers from the mean, SS / TT / FF
     - 25 ps
     - 21.6 / 15.6 / 15.9 ps
     - 24.5 / 24.5 / 27.8 ps
   * - instances without fill, decap, taps and endcaps
     - about 50,000
     - 56,717
     - 57,107
   * - spare groups, worst reach of a register
     - 25 um
     - 26, 22.9 um
     - 28, 23.0 um
   * - SLVT share, gated flops
     - 32%, 90%
     - 12.5%, 92.6%
     - 12.4%, 92.5%
   * - standard-cell power at full load, idle, quarter (TT)
     - 15%, 40%
     - 26.35 mW, 8.3%, 33.1%
     - 26.13 mW, 8.4%, 33.2%
   * - clock network power at full load
     -
     - 8.29 mW
     - 7.89 mW
   * - power on the workload (sign-off)
     -
     - 116.5 mW
     - 116.3 mW
   * - static drop, VDD / VSS
     - 2.4%
     - 2.22% / 1.92%
     - 2.24% / 1.91%
   * - second clean run
     - same `final.def` and `final.gds`
     - r33, r34
     - r39, r40

Known weaknesses of 1.4
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - clock report: skew, insertion and port registers over the project's targets
     - the routing stage's second and third balancing passes read the tile buffer's branch early on
       incremental global routes and delayed it further; one pass on the first global route gave
       41.8 ps of skew and 462.2 ps of insertion on the routed trial r41, whose ECO and sign-off
       were not run (runs/r39_release_1_4.rst)
   * - no single `make signoff` of the head commit
     - the release runs ran at 487facb; sign-off and the mended scripts ran again on r39's
       database at 8b85572 and 711cbe5, which change no input of the layout
   * - the test mode register is outside the scan chains
     - scan test does not cover its own faults; it must hold its value through shift and capture
   * - mutants 0 and 104 survive besides 101
     - neither shows at the ports (runs/r05_mutants.rst)
   * - the status clear of 1.3 is not in 1.4
     - 1.3 was a metal-only change of the 1.2 database; its patches run at d791698
   * - straddling-load power below full load, SRAM views typical-only, spare register size,
       DRT-1231 cause unknown, the deck's windows
     - as in 1.2

Release 1.5
===========

Release 1.5 mends a fault of the 1.4 RTL at the exit from scan test (doc/design_review.rst,
finding 24) and is laid out anew from that RTL.

* `u_clkctrl.test_mode_applied` takes `test_mode` on the fourth and every later edge in a row
  that samples `rst_n` low with `scan_en` low. Three flops (`u_clkctrl.reset_held`) count those
  edges, and they are kept out of the scan chains like the register itself, so a scan load sets
  none of them. After scan test the macros then stay disabled until the units' reset has cleared
  the scan data, whatever the last shift leaves in the reset registers. From func mode the register
  loads at the same edge as in 1.4.
* `non_scan_registers` in flow/settings.tcl gives each pattern with the number of flops that it must
  match, and the scan swap and the floorplan check fail on any other count.
* The routing stage puts back any spare register that its repairs resized, since a fixed spare
  grown in place overlaps its neighbour (runs/r42_release_1_5.rst).
* The clock tree stage puts every leaf buffer that reaches over 30 um among its sinks: the sinks
  are cut into groups at gaps of over 15 um in x, so that the groups in different bank channels
  get buffers of their own, and each buffer goes to the centre of its group. In r42 the builder's
  leaf buffers of the gated branches stood up to 72 um from their sinks, which gave 117.3 ps of
  clock pin slew and 55.2 ps of skew on its final database (runs/r47_release_1_5.rst).
* `make scan-exit`, in CI, leaves scan test from a post-scan state loaded into the reset and BIST
  registers of the RTL, in three cases, and checks that no macro is enabled up to R + 3, the offset
  words written before the scan test and the pooled region.

Status
------

Release 1.5 is signed off on the layout of r46: `make signoff` at 8 threads and bfc823b gave
`SIGNOFF PASS sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`,
and every project script passed on its database (runs/r47_release_1_5.rst). r46 built that
commit's clock tree, routing, ECO, GDS and views on the stitched database of r42, a clean clone of
54da0bd, whose inputs to the stages up to that one are the same files as bfc823b's, so each of
those stages was kept by its digest. Its hashes:

.. code-block:: text

   32a1a68ba87a9cd6e9f884c151a9768cf9ef6bbcf80e5c501d3bd6df955165f1  final.def
   b3d66482c7803cb72dfaf7d544017efbceb6e74279bfa1a8c8cf6aef0fe2a5c1  final.gds

Two release runs, each `make signoff` at 8 threads in a clean clone with an empty build folder
and an empty HOME, rebuilt the release. r47, of bfc823b, wrote the same `final.def`, `final.gds`
and `final.odb` as r46 byte for byte, and its own sign-off had not ended when it was stopped.
r48, of 61bf028, which changes only documents after bfc823b, ran to the end in 4 h 7 min. It
wrote the same `final.def`, `final.gds` and `final.odb`, gave `SIGNOFF PASS sennar_drp: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults` and passed every project script
with r46's figures (runs/r48_release_1_5.rst).

r42, the first release run of 1.5, missed the clock report's skew (55.2 ps) and clock pin slew
(117.3 ps) on its final database; the clock tree stage of bfc823b mends both.
signoff/pending is empty.

Before and after
----------------

The 1.4 column comes from r39 (487facb), the 1.5 column from r46 (bfc823b), with the project's
scripts unless a row names sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - 1.4 (r39)
     - 1.5 (r46)
   * - offset words kept over a scan test, post-scan state of finding 24
     - every word
     - word 150 all ones (`make scan-exit` on 1fa4400)
     - every word (`make scan-exit`, three cases)
   * - sign-off
     - SIGNOFF PASS
     - 29 passed (`--release`, at 8b85572)
     - 29 passed (`make signoff` at bfc823b)
   * - setup at SS, hold at FF (sign-off)
     - at least 0
     - +18.8, +8.0 ps
     - +20.4, +6.8 ps
   * - clock insertion and skew at SS
     - 450 ps, 50 ps
     - 423.0 to 485.1 ps, 62.0 ps
     - 373.0 to 416.2 ps, 43.2 ps
   * - port registers from the mean, SS / TT / FF
     - 25 ps
     - 24.5 / 24.5 / 27.8 ps
     - 18.5 / 19.2 / 19.3 ps
   * - clock pin slew, SS / TT / FF
     - 60 / 57 / 57 ps
     - 56.6 / 52.6 / 52.2 ps
     - 32.7 / 28.1 / 26.8 ps
   * - instances without fill, decap, taps and endcaps
     - about 50,000
     - 57,107
     - 57,208
   * - clock tree cells, hold buffers
     -
     - 1,913, 1,508
     - 1,859, 1,216
   * - SLVT share, gated flops
     - 32%, 90%
     - 12.4%, 92.5%
     - 12.8%, 92.5%
   * - standard-cell power at full load, idle, quarter (TT)
     - 15%, 40%
     - 26.13 mW, 8.4%, 33.2%
     - 26.32 mW, 8.6%, 33.3%
   * - power on the workload (sign-off)
     -
     - 116.3 mW
     - 116.5 mW
   * - static drop, VDD / VSS
     - 2.4%
     - 2.24% / 1.91%
     - 2.23% / 1.91%
   * - clean release runs
     - same `final.def` and `final.gds`
     - r39, r40
     - r47 and r48, the same as r46; sign-off in r48

