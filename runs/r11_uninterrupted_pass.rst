Uninterrupted pass
==================

`make signoff` ran once from a fresh clone of commit 9bfb6cb, with an empty home folder and eight
threads, from synthesis to the hand-off views, then `signoff run` and the project's own scripts. Nothing
was resumed or kept from an earlier build. It ended with exit status 0 after 163 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 291
   * - floorplan, scan flops, power grid
     - 175
   * - grid-only drop and bump points
     - 197
   * - placement
     - 936
   * - scan stitching
     - 89
   * - clock tree
     - 823
   * - routing
     - 3,760
   * - ECO, fill, GDS, views
     - 457
   * - `signoff run` (every mode, SS, TT and FF)
     - 1,351
   * - own scripts (reset, floorplan, cells, bump points, scan shift, power ratio)
     - about 2,400

Every figure equals the first full pass (r10_first_full_pass) to the last digit, so the stages that
were resumed there gave the same result as a clean build.

.. code-block:: text

   SIGNOFF OPEN sennar_drp (not signed off): 22 passed; open: ir, drc, slack, clocks, electrical, record
   RESET_X PASS
   SLVT 5742 of 63183 instances, 9.1% (limit 32%)
   gated flops 6641 of 7092, 93.6% (at least 90%)
   SCAN_SHIFT PASS
   idle/full standard-cell power 0.073, limit 0.15, pass
   quarter/full standard-cell power 0.322, limit 0.40, pass
   POWER PASS

The routing check passed here (its stale pending row had been removed after r10). The open checks
and their figures are those of r10: setup -9.3 ps (SS), hold -11.8 ps (FF), clock slew 91.1 ps at
8 pins, port skew 52.7 ps on one register, 102 pins over the slew limit at SS, drop 4.83% on VDD and
4.22% on VSS, and 477 judged deck markers in the power grid. The drc check drew 60 of 297 windows.
