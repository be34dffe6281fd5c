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
