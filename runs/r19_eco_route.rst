ECO route in a process of its own, and the release run
======================================================

The ECO stage of r18 made its changes (159 SLVT swaps, 1 clock-leaf split, 67 hold buffers) on the
routed database of the SLVT tree, but every detailed route of them in the ECO's own session failed.
The stage is now two: `flow/scripts/eco.tcl` makes the changes and writes `8_eco_pre.odb` with the
estimated slack of each repaired endpoint (`eco_estimates.txt`), and `flow/scripts/eco_route.tcl`
routes that database in a new OpenROAD process. Trials ran on the build folder of r18
(`7_route.odb` of the clean run of ede9cb4), each trial a script of its own.

.. list-table:: ECO route trials on one ECO database (8_eco_pre.odb)
   :header-rows: 1

   * - trial
     - wires taken off
     - result
   * - keep every unchanged wire, route the 134 changed nets, new process
     - none (the changed nets had none)
     - stopped with DRT-1231 on u_coordgen.u_pass.s1_sum_y[27]$_DFFE_PP_/SE, as in the ECO's own
       session; no cell near that pin changed
   * - same, and the net of that pin (net7596) taken off too
     - 1
     - 216 violations, then 1 for many iterations, ended at 21 (Lef58EolKeepOut 12, shorts 4, EOL
       spacing 2, metal spacing 2, cut spacing 1) after 64 iterations
   * - every signal and clock net, new global route (commit 1f379e1)
     - 65,726
     - 0 violations; sign-off FAIL: hold -5.1 ps at FF (2 endpoints), clock pin slew 61.85 ps at TT,
       19 pins over the 320 ps slew limit at SS; clock skew 73.3 ps at SS (scripts/clock_report.tcl)
   * - every signal net, clock wires kept, new global route (commit 4fd5688, the stage now)
     - 64,056
     - 0 violations, 0 antenna nets; flow extraction setup +21.4 ps SS, hold +10.0 ps FF
   * - the last, then repair_design on its extracted wires and a second detailed route in the
       same process
     - 64,056
     - check_placement failed after the detailed placement of the repair buffers (DPL-0033, one
       overlap), because a resized cell had been locked in place; not run further
   * - the same with the resized cells left free to move (extraction in a child process of
       its own, read back by read_spef; repair_design -slew_margin 10 -match_cell_footprint)
     - 64,056
     - repair found 36 slew violations, inserted 30 buffers and resized 2 cells; the second
       detailed route, incremental in the same process, went 840 to 0 violations in 7 min 1 s
       (8 threads), 0 antenna nets; flow extraction setup +21.3 ps SS, hold +0.9 ps FF, and 1 pin
       still over the slew limit (_73984_/B, 377.6 ps at SS); not run through sign-off

Rerouting the clock nets moved the clock arrivals: on the path that missed hold, the psum coarse
gate's output went from 43.4 to 58.1 ps at FF and one leaf buffer from 46.3 to 63.8 ps, because
the wires of nets upstream grew (clknet_delay_176 from 29.6 to 37.5 fF). Keeping the clock wires
keeps the arrivals that the ECO timed.

Release run
-----------

One `make signoff THREADS=8 SIGNOFF_THREADS=8` from a clean clone of commit 4fd5688, in an empty
build folder with an empty home folder, took 139 min 43 s (routing 56 min, ECO 1 min 22 s, ECO
route 21 min). Its routed database is byte-identical to that of the r18 build folder.

.. code-block:: text

   SIGNOFF FAIL sennar_drp (not signed off): 27 passed; failed: electrical
   fail slew/func/SS: 12 pins over; worst place5486/A 0.4607 ns (at most 0.32), _73984_/B 0.3851 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst place5486/A 0.4285 ns (at most 0.32)
   figures: ... cell_area_um2=8538.5 wire_length_um=3.5867e+05 power_mw=119.21 setup_slack_ns=0.02144 hold_slack_ns=0.009995 ...

Slack passed in every mode and corner (setup +21.4 ps at SS, hold +10.0 ps at FF), clocks passed
(port skew 17.1 ps at SS, clock pin slew 57.1 ps at TT), ir passed (VDD 2.22%, VSS 1.93%), drc
passed (0 judged markers in 60 of 297 windows). The project's own scripts passed on the same
database:

.. code-block:: text

   RESET_X PASS
   check_floorplan: all checks pass
   SLVT 6153 of 64828 instances, 9.5% (limit 32%)
   gated flops 6641 of 7092, 93.6% (at least 90%)
   SCAN_SHIFT PASS
   idle/full standard-cell power 8.3% (2.375 of 28.742 mW), limit 15%, pass
   quarter/full standard-cell power 33.1% (9.518 of 28.742 mW), limit 40%, pass
   clock_report: slow, 7105 clock pins (13 SRAM), insertion 373.9 to 416.3 ps, mean 390.9 ps, skew 42.3 ps
   clock_report: typical, worst clock pin slew 57.1 ps at u_fill.beat_data[106]$_SDFFCE_PP0P_/CLK
   clock_report: fast, 7105 clock pins (13 SRAM), insertion 238.0 to 288.3 ps, mean 253.2 ps, skew 50.3 ps

The clock insertion is 416.3 ps at SS against the project's 450 ps, on this database, but the
database is not signed off, so the row stays in signoff/pending.

The slew misses
---------------

The 12 pins lie on long nets whose wires the new route drew differently from the routing stage's.
net5487 (place5487/Y to place5486/A and two tile-buffer macro inputs, 154 um of half perimeter)
had 22 vias after the routing stage and 125 after the ECO's route, which ran it down to the
south edge and back; its resistance reads 8.28 kOhm in both the flow's and sign-off's extraction.
Of the 64,118 signal nets, 146 gained more than 20 vias and 201 lost more than 20, so the new
route is a different draw rather than a worse one, and the routing stage's draw had no pin over
the limit. On the routing stage's wires, 11 of the 12 pins read 178 to 279 ps at SS and
place5486/A under 150 ps, so a slew margin before the route would not have caught the worst one.
The flow's own report (`eco_timing.rpt`) lists the same pins.

Open: the slew repair of the last trial as a part of `flow/scripts/eco_route.tcl`, repeated until
no pin is over the limit, with a hold check after it (hold fell from +10.0 to +0.9 ps at FF in that
trial, and one pin stayed over after one round). The trial shows that a second detailed route in
the process that ran the first one is incremental and clean, where a detailed route started on a
database read from disk is not. Not run: the deck with further `--seed` values, `--release`,
`--record`, `make handoff-compare` and `make port-paths` on this database, the drop maps and the
layout picture of it.
