Release 1.1, fourth full run: incremental repair rounds with a full route on DRT-1231
===================================================================================

`make signoff THREADS=10` in a clean clone of 0477eb6 with an empty build folder and an empty HOME
(`/var/cache/sennar_drp/r29`, started 14:22:05 UTC). It ran uninterrupted. Up to the ECO stage
its logs read as r28's line for line (the same commit content up to there, at 10 threads against
12). The repair rounds ran as 0477eb6 has them: incremental detailed route first, a full one only on
DRT-1231, hold repaired to 8 ps whenever FF hold reads under 5 ps, six rounds.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 247 s
           fail slew/func/SS: 4 pins over; worst place6579/A 0.3253 ns (at most 0.32), place6576/A 0.3242 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 248 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 7812.5, recorded as 8544.2 (within 171)
           fail power_mw: 115.6, recorded as 119.2 (within 2.38)
           fail wire_length_um: 3.4731e+05, recorded as 3.5611e+05 (within 7.12e+03)
   SIGNOFF FAIL sennar_drp (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures: setup +23.2 ps at SS and hold +8.1 ps at FF (worst of every mode), clock
skew 82.9 ps, clock pin slew 49.1 ps, static drop 2.19%, 55,484 placed cells, cell area
7,812.5 um2. drc, ir, lvs, gatesim and the rest passed.

Repair rounds
-------------

.. code-block:: text

   eco route: round 0 has 22 slew and capacitance violators, hold WNS -2.7 ps, setup WNS -16.7 ps at SS
   [ERROR DRT-1231] Pin u_sequencer.issue_weight\[0\]$_DFFE_PP_/SE does not have access point
   eco route: repair round 1, the incremental detailed route stopped with DRT-1231; the round runs again with every signal net routed in detail
   eco route: round 1 has 13 slew and capacitance violators, hold WNS 5.9 ps, setup WNS 22.8 ps at SS
   eco route: round 2 has 8 slew and capacitance violators, hold WNS 8.1 ps, setup WNS 23.5 ps at SS
   eco route: round 3 has 4 slew and capacitance violators, hold WNS 5.8 ps, setup WNS 23.2 ps at SS
   eco route: round 4 has 4 slew and capacitance violators, hold WNS 8.1 ps, setup WNS 23.2 ps at SS
   eco route: repair round 5 added 0 buffers and resized 0 cells
   eco route: round 6 is the last, with 4 slew and capacitance violators

Round 1 met DRT-1231 on the ECO route's wires, as in r25, and ran again routing every net; rounds
2 to 6 routed incrementally without it. Hold and setup settled from round 2 on. The four pins left
are three loads of `net6580` (a BUFx5 with 26 loads, 4.2 to 5.3 ps over) and
`u_fill.beat_data[70]/SI` behind a register whose master the rounds may not change (2.9 ps over).
`repair_design` added nothing for them in rounds 5 and 6, at a 30% margin.

The same rounds were replayed ahead of this run from r28's round 0 database
(`/var/cache/sennar_drp/dev/e5`, 5 threads): rounds 1 to 3 gave the same figures. From round 4 the
replay read the head's `eco_round.tcl` of the time, which buffered the register's violator; round 5
of the replay, a `BUFx4f` beside `place6580` for its three violating loads (26edeae,
`/var/cache/sennar_drp/dev/e8`), then read:

.. code-block:: text

   eco route: repair round 5 buffered 3 slew violators on place6580/Y
   eco route: round 5 has 0 slew and capacitance violators, hold WNS 8.1 ps, setup WNS 23.2 ps at SS

So 26edeae and 36a2765 (the clock leaf split) answer both misses of this run, on replays of single
stages; no full run of them exists yet.

Figures of the project's scripts
--------------------------------

The run ended at 17:15:30 UTC after 10,405 s (2 h 53 min 25 s), exit 2.

.. list-table:: r29 against release 1.0 (r21)
   :header-rows: 1

   * - figure
     - r21
     - r29
   * - hold buffers (`scripts/count_instances.tcl`)
     - 10,883
     - 1,264 (867 clock tree, 280 routing, 117 ECO stage and rounds)
   * - instances without fill, decap, taps and endcaps
     - 64,898
     - 55,497
   * - standard-cell power at full load, TT (`scripts/power/run.sh`)
     - 28.73 mW
     - 25.36 mW (clock network 7.53, registers 7.66, logic 10.17); POWER PASS
   * - idle, quarter load
     - 8.3%, 33.1%
     - 7.1%, 32.2%
   * - straddling load, standard cells
     - 19.13 mW
     - 16.26 mW
   * - insertion and skew at SS (`scripts/clock_report.tcl`)
     - 374.9 to 417.6 ps, 42.6 ps
     - 367.2 to 450.1 ps, 82.9 ps: MISS on skew and on insertion
   * - worst clock pin slew, TT / FF
     - 59.7 / 59.9 ps
     - 49.1 / 49.4 ps
   * - SLVT share, gated flops (`scripts/check_cells.tcl`)
     - 9.5%, 93.6%
     - 11.1%, 93.6%
   * - scan shift, four-state reset, floorplan and chains
     - pass
     - SCAN_SHIFT PASS, RESET_X PASS, all checks pass

The late end of the insertion is the split clock leaf of r28 again (the ECO stage is the same up to
there), 0.1 ps over the 450 ps target.
