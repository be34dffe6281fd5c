Release 1.1, fifth full run: sign-off passes, the instance count fails
======================================================================

`make signoff THREADS=12` in a clean clone of 4e067a5 with an empty build folder and an empty HOME
(`/var/cache/sennar_drp/r30`, started 17:45:08 UTC). It ran uninterrupted and ended at 19:15:24
UTC after 1 h 30 min 16 s, exit 2. The commit carries the clock leaf split fed by a copy of its
delay cell (36a2765), the slew buffers of the repair rounds (8828d23, 26edeae) and, in
runs/signoff.csv, the figures of a `--record` run of r29's database.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures: setup +23.9 ps at SS and hold +8.1 ps at FF in every mode, clock skew 59.2 ps,
clock pin slew 51.1 ps at TT, static drop 2.19%, 55,393 placed cells, cell area 7,802.7 um2,
wire length 347,573 um.

The ECO stage and its rounds
----------------------------

.. code-block:: text

   eco: clock leaf clknet_4_13__leaf__48832_ split, 6 of 12 sinks moved to clkslew_0, fed by clkslew_delay_0, a copy of clkdelay_209
   eco: clock leaf clknet_4_15__leaf__48832_ split, 9 of 17 sinks moved to clkslew_1
   eco route: round 0 has 15 slew and capacitance violators, hold WNS -4.6 ps, setup WNS 6.5 ps at SS
   eco route: repair round 1 added 44 buffers and resized 2 cells
   eco route: round 1 has 0 slew and capacitance violators, hold WNS 2.4 ps, setup WNS 23.9 ps at SS
   eco route: repair round 2 added 2 buffers and resized 0 cells
   eco route: round 2 has 0 slew and capacitance violators, hold WNS 8.1 ps, setup WNS 23.9 ps at SS
   eco route: round 2 is the last, with 0 slew and capacitance violators

Round 1 buffered 11 violators beside their drivers (`eco_slew` cells) and cleared every slew and
capacitance violator; round 2 mended the hold left at 2.4 ps. No round met DRT-1231, so every
round routed incrementally, and the ECO stage took 25 min against r29's 62 min.

The miss
--------

Every check of sign-off passed. Of the project's scripts, the instance count failed:

.. code-block:: text

   count_instances: no class for eco_slew9726 (BUFx4f_ASAP7_75t_L, CORE) in build/flow/8_eco.odb
   unclassified                         0         0         0        11        11
   count_instances: 22 instances match no class

The script fails on any instance that no rule names, and the slew buffers of 8828d23 were new
names. They are repair buffers, and eb4bb81 classes them so. The same script from eb4bb81 on r30's
databases reads `every instance classed`, with 3,722 repair buffers in the final database.
Everything else in the project's scripts passed: the clock report at SS (skew 59.2 ps, insertion
366.6 to 425.8 ps), clock pin slew 51.1 ps at TT and FF, POWER PASS, STRADDLE PASS, SCAN_SHIFT
PASS, RESET_X PASS, the floorplan and chain checks, SLVT 11.0% and 93.6% gated flops.

A `--record` run on r30's database gave SIGNOFF PASS (28 passed, record not compared) and
wrote runs/signoff.csv, committed in eb4bb81 with the script's fix. `make handoff-compare` on
r30's hand-off folder passed at SS and FF (44 arcs each, none more optimistic than flat timing
by over 1.0 ps).

.. list-table:: r29 against r30
   :header-rows: 1

   * - figure
     - r29 (0477eb6)
     - r30 (4e067a5)
   * - sign-off
     - FAIL: electrical (4 pins), record
     - PASS
   * - setup at SS, hold at FF (sign-off)
     - +23.2, +8.1 ps
     - +23.9, +8.1 ps
   * - clock skew and latest clock pin at SS (`scripts/clock_report.tcl`)
     - 82.9 ps, 450.1 ps
     - 59.2 ps, 425.8 ps
   * - worst clock pin slew, TT / FF
     - 49.1 / 49.4 ps
     - 51.1 / 51.1 ps
   * - hold buffers
     - 1,264
     - 1,249 (867 clock tree, 280 routing, 102 ECO stage and rounds)
   * - instances without fill, decap, taps and endcaps
     - 55,497
     - 55,406
   * - standard-cell power at full load, TT
     - 25.36 mW
     - 25.36 mW (idle 7.1%, quarter 32.2%)
   * - ECO stage with its rounds
     - 62 min, 6 rounds
     - 25 min, 2 rounds
   * - whole run
     - 2 h 53 min 25 s at 10 threads
     - 1 h 30 min 16 s at 12 threads

Not measured on r30: `--release`, the deck's seeds 2 and 3 (run on r30 alongside the next run;
their figures are given with it), and the layout picture.
