Release 1.5 run
===============

Release 1.5 is the release 1.4 RTL with the test mode register loaded from a count of reset edges
that no scan load can set (doc/design_review.rst, finding 24). The RTL change adds three flops
outside the scan chains, so the layout is built again.

First attempt
-------------

`make signoff` (8 threads) in a clean clone of 54da0bd with an empty build folder and an empty HOME
started at 23:46 UTC on a machine that also ran CI and, from 00:30, the trial r43 below. Synthesis
kept the three new flops and the test mode register out of the chains:

.. code-block:: text

   kept out of scan: {u_clkctrl.reset_held\[0\]$_DFF_P_} {u_clkctrl.reset_held\[1\]$_SDFF_PP0_}
   {u_clkctrl.reset_held\[2\]$_SDFF_PP0_} {u_clkctrl.test_mode_applied$_DFFE_PP_}
   ok   each listed non-scan register found: found {u_clkctrl.test_mode_applied* 1 u_clkctrl.reset_held* 3}, ...
   clock tree: balance pass 3 on the placement estimate, 7194 sinks, 345.6 to 376.9 ps
   global route: balance pass 1 on the global routing estimate, 7194 sinks, 359.9 to 411.1 ps
   global route: balance pass 3 on the global routing estimate, 7194 sinks, 370.5 to 411.2 ps
   global route: repaired, setup WNS 6.2 ps TNS 0.0 ps, hold WNS -0.1 ps TNS -0.1 ps
   routed: 0 DRC violations, 0 antenna nets, setup WNS 16.5 ps TNS 0.0 ps, hold WNS -6.8 ps TNS -6.8 ps

The run stopped after 1 h 55 min in the ECO stage, on the placement check after the new cells
were legalized:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    spare_12_sdfh_2 (SDFHx2_ASAP7_75t_R) overlaps spare_12_hb4_1 (HB4xp67_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The spare register was an SDFHx1_ASAP7_75t_L in the placed, stitched and clock-tree databases and
an SDFHx2_ASAP7_75t_R in the routed one, one site wider, against a fixed neighbour of its group.
It is the only spare whose cell changed. The spare registers are the only spares without
dont_touch, because the tree builder can't connect a dont_touch clock pin, so the repairs at
global route resized it in place and the fixed cells around it could not move. Nothing checked
the placement between that repair and the ECO.

Fix (bfa5ede): the routing stage notes the spare registers' cells before its repairs and puts back
any that a repair changed, leaving their nets to the ECO's rounds. The run was resumed in its clone
at bfa5ede, and every stage up to the clock tree was kept by its content digest.

Routed extraction of the first attempt, before the ECO (`scripts/clock_report.tcl` on
7_route.odb with 7_route.spef):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion
     - skew
     - port registers from the mean
   * - SS
     - 377.4 to 419.2 ps
     - 41.7 ps
     - 14.5 ps
   * - FF
     - 244.4 to 277.1 ps
     - 32.7 ps
     - 12.3 ps

The worst clock pin slew there, 116.5 ps at SS on `u_fill.beat_data[63]`, is the kind that the
ECO's leaf splits mend.

Trial r43: the bare tree balanced once at global route
--------------------------------------------------------

The trial took r42's clock-tree database and a routing stage that first takes out the tree stage's
456 delay cells and then balances the bare tree once on the first global route, measuring only
after that. It ran the routing stage alone, on 6 cores beside r42.

.. code-block:: text

   global route: 456 delay cells of the tree stage removed
   global route: balance pass 1 on the global routing estimate, 7194 sinks, 238.9 to 407.8 ps
   global route: 277 delay buffers added
   global route: after the delays, balance pass 2 on the global routing estimate, 7194 sinks, 344.8 to 400.6 ps
   routed: 0 DRC violations, 0 antenna nets, setup WNS 15.8 ps TNS 0.0 ps, hold WNS -2.3 ps TNS -15.7 ps

On its routed extraction the trial read insertion 345.5 to 404.2 ps, skew 58.8 ps and port
registers 34.9 ps from the mean at SS (28.3 ps at FF), against 41.7, 14.5 and 12.3 ps for r42's own
three passes on the same tree. The 55.8 ps left on the estimate after the one pass was not traced
to its branches. The change was not taken into the flow.

Resumed run at bfa5ede
----------------------

`make signoff THREADS=8 SIGNOFF_THREADS=14` in the same clone at bfa5ede started at 02:48 UTC and
kept every stage up to the clock tree. The routing stage put the spare register back and routed as
before:

.. code-block:: text

   global route: spare_12_sdfh_2 put back from SDFHx2_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
   global route: 1 spare registers put back
   global route: repaired, setup WNS 6.2 ps TNS 0.0 ps, hold WNS -0.1 ps TNS -0.1 ps
   routed: 0 DRC violations, 0 antenna nets, setup WNS 17.8 ps TNS 0.0 ps, hold WNS -6.7 ps TNS -6.7 ps
   eco: 65 cells swapped to SLVT, 88 hold buffers added, 6 clock leaves split
   eco route: round 0 has 3 slew and capacitance violators, hold WNS -9.2 ps, setup WNS 1.4 ps at SS
   eco route: round 1 has 0 slew and capacitance violators, hold WNS 7.7 ps, setup WNS 21.1 ps at SS
   gds: 133923 cell instances in sennar_drp, 133923 in the DEF

Stage times: routing 3,131 s, ECO 205 s and its route and repair rounds 4,365 s. The final
database's hashes are these, from a run that was resumed and is therefore not a release record:

.. code-block:: text

   1d31e729416170ef4e5d12cf1b6d32c000af3454f2d96e6e1cd4325b9daf5c57  final.def
   85162eebbcff063a5fbc62f23f6de7811373a81510ec273ed3dc9a04b9862a0d  final.gds

Sign-off had not started its checks, and `make signoff` had not reached the project's scripts,
when these records were written. Some of the scripts were run by hand on the final database and
its hand-off SPEF while the views were written:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - `scripts/clock_report.tcl`, SS
     - MISS: skew 55.2 ps (50 ps), clock pin slew 117.3 ps at `u_fill.beat_data[13]` (60 ps);
       insertion 377.1 to 432.3 ps (450 ps), port registers within 14.2 ps of the mean
   * - `scripts/clock_report.tcl`, TT
     - MISS: clock pin slew 113.1 ps (57 ps); skew 43.3 ps, port registers within 11.4 ps
   * - `scripts/clock_report.tcl`, FF
     - MISS: clock pin slew 111.6 ps (57 ps); skew 42.5 ps, port registers within 11.3 ps
   * - `scripts/count_instances.tcl`
     - every instance classed, 57,227 without fill, decap, taps and endcaps (13 of them SRAMs),
       1,181 hold buffers
   * - `scripts/check_spares.tcl`
     - 28 complete groups, every register within 25 um of one (worst 22.9 um)
   * - `scripts/check_cells.tcl`
     - SLVT 7,066 of 57,214 instances (12.4%), gated flops 6,641 of 7,181 (92.5%)

The clock pin slew was already 116.5 ps at SS on the routed extraction of the first attempt, on
`u_fill.beat_data[63]`, and the ECO's leaf splits did not mend it. In the final database
`u_fill.beat_data[13]` hangs on the leaf `clknet_4_8__leaf__48912_`, whose BUFx12 stands at
(182.9, 41.9) um and drives `beat_data[11]` and `[13]` at x = 139 um, 44 um to the west, and
`beat_data[79]` 22 um to the north. The ECO split that leaf and moved 3 of its 6 sinks to a copy,
which left these three on the original buffer. Why the split kept the far sinks on it was not
traced. Sign-off's own limit on clock pin slew is 60 ps at TT, so its `clocks` check can be
expected to fail on this database, although it has not run. The skew read 41.7 ps on the routed
extraction before the ECO and 55.2 ps on the final one, and the change was not traced.
