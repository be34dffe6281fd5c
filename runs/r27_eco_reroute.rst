ECO repair rounds: every signal net routed again from its guide (DRT-1231 of r25)
===============================================================================

r25 (b1f67d1, runs/r24_release_1_1.rst) stopped in the ECO's first repair round:

.. code-block:: text

   [ERROR DRT-1231] Pin u_packer.u_pool_slice.out_data\[55\]$_SDFFE_PP0P_/SE does not have access point
   Error: eco_round.tcl, 170 DRT-1231

A detailed route of r25's `8_eco_round0.odb` with no change at all (incremental global route with
nothing to do, then `detailed_route`) stopped on the same pin about 30 s into its first iteration,
and with that cell's nets stripped it stopped on another register's SE pin. So the stop came from
routing the ECO route's own wires again, not from any repair.

Trial
-----

`/var/cache/sennar_drp/dev/e4/allwires.tcl` (8 threads): r25's `8_eco_round0.odb`, incremental
global route, then the wires of every signal net (54,752) taken off while their guides stay, the
clock nets keeping their wires as in the ECO route; then `detailed_route` as in a round.

.. code-block:: text

   ALLWIRES stripped 54752, nets without guides 6
   [INFO DRT-0199]   Number of violations = 0.
   ALLWIRES detailed route failed=0  1179 s
   ALLWIRES unrouted 0

It passed the point of the stop and ended with 0 violations and no net without wires in 19 min 39 s
(detailed route 16 min 30 s after pin access). The six nets without a guide were routed anyway.
Both databases extracted and timed by the flow's procedures (`dev/e4/time.tcl`, 3 threads,
`read_extraction` on each one's own SPEF):

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS SS
     - hold WNS FF
     - slew and capacitance violators
   * - r25 round 0 as routed by the ECO route
     - -0.4 ps
     - +0.9 ps
     - 26
   * - the same, every signal net routed again
     - +0.2 ps
     - +0.9 ps
     - 5

The violators are round 0's, which the repair round then mends; the worst, a scan input on a long
net (`u_tilebuf.bank_data[238]/SI`, -100 ps of slew slack), is in both.

Change
------

`flow/scripts/eco_round.tcl` now takes the wires off every signal net after the round's incremental
global route, keeping the guides (the ECO route's for nets the round left alone, the incremental
global route's for the rest) and the clock nets' wires, and routes them in detail. The earlier
retry loop for nets left without wires stays. A round now costs about 20 minutes of detailed
routing at 8 threads, against about 6 before. The first full run of the change is r28.
