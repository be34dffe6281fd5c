Closure run on the 4:1 outline
==============================

This run took the frozen netlist through the new outline (r09), the balanced clock tree (r13), the
global-route margins set from the measured gap (r14), routing, the routed ECO stage and the
hand-off, in `build/c4`, and signed it off twice. The synthesis was kept from the earlier clean
clone, since its inputs are unchanged. Every later stage ran through `make` with 8 threads:
the floorplan to routing at commit a3eb704, the ECO, fill, stream and hand-off at commit 3a8b53e.
The figures below are from these runs.

Routing
-------

.. code-block:: text

   global route: routed, setup WNS -31.5 ps TNS -1736.9 ps, hold WNS -28.4 ps TNS -2590.3 ps
   global route: repaired, setup WNS -18.0 ps TNS -316.4 ps, hold WNS 4.5 ps TNS 0.0 ps
   routed: 0 DRC violations, 0 antenna nets, setup WNS -5.5 ps TNS -60.9 ps, hold WNS 5.8 ps TNS 0.0 ps
   7_route.odb: done in 5024 s

The tree's skew no longer drives the repair at global route: before repair, setup read -31.5 ps
against -234 ps in r12. The hold repair at global route ran for about 25 minutes on 5,651 endpoints
and stopped at +4.5 ps against its 20 ps margin (RSZ-0064). Extraction gained 12.5 ps of setup
and 1.3 ps of hold over the repaired estimate, inside the margins of r14.

First sign-off
--------------

The first pass used the ECO of the earlier flow, which only swaps threshold flavours (75 swaps,
setup +2.6 ps and hold +5.8 ps on the flow's extraction). Sign-off then passed slack and electrical
in every mode and corner, and the pending rows for both were removed. One check stayed open:

.. code-block:: text

   OPEN  clocks       12 of 15 items passed, 972 s
           fail slew/func/TT: 76.866 ps (at most 60), u_fill.beat_data[120]$_SDFFCE_PP0P_/CLK; 17 of 7092 pins over
   PASS  ir           2 of 2 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 1458 s

The 17 pins are every sink of one leaf net, `clknet_4_15__leaf__48832_`, whose buffer sits at
(184.7, 30.0) um and whose sinks run up the channel between banks 4 and 5 to y = 77 um. Its slew
comes from the wire: `scripts/clock_report.tcl` read 80.6 ps at the slow corner, 76.9 ps at the
typical one and 77.1 ps at the fast one, the same to 4 ps, so a larger buffer would not help.

ECO
---

The ECO stage (`flow/scripts/eco.tcl`, with `flow/scripts/eco_clock.tcl`) now works on the routed
database and the routing stage's extraction at both corners:

1. Swap the cells of setup paths under 10 ps to SLVT.
2. Split every clock leaf whose register sinks read over 60 ps of slew at the slow corner: the far
   half of its sinks moves to a copy of its buffer, fed from the same net and placed at their
   centre.
3. Repair hold at both corners with a 15 ps margin, with setup held to its 10 ps margin, and give
   each endpoint that the repair leaves short one more buffer.
4. Legalize the new cells with every old cell locked, route the changed nets globally and in
   detail, and refuse the result on any router violation.
5. Refuse any change beyond swaps, hold buffers on paths near the hold margin and the clock
   splits, and any net whose pins now hang on two sources.
6. Write the database, extract it again and report both corners.

.. code-block:: text

   eco: pass 1, 48 setup endpoints under 10.0 ps, 220 cells swapped to SLVT
   eco: clock leaf clknet_4_15__leaf__48832_ split, 9 of 17 sinks moved to clkslew_0
   eco: 72 endpoints under the 15.0 ps hold margin at either corner, 6481 under twice the margin
   eco: 220 cells swapped to SLVT, 64 hold buffers added, 1 clock leaves split
   eco: detailed route attempt 1, 0 DRC violations, 0 antenna nets
   eco: extracted at slow, setup WNS 13.5 ps TNS 0.0 ps, hold WNS 24.1 ps TNS 0.0 ps
   eco: extracted at fast, setup WNS 240.4 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps
   8_eco.odb: done in 1483 s

The detailed router's connectivity fault of r10 came from nets that kept their old wires inside new
guides; the stage now compares every net's guides before and after the incremental global route and
takes the wires off each net whose guides moved. In this run none moved beyond the 122 reconnected
nets. The stage's own check was seen to fail on the first try of the split, when it was placed
after the notes of the near-hold endpoints: five hold buffers then served endpoints that the split
had moved, and the stage stopped with "the ECO made 5 changes beyond flavour swaps and hold
buffers". The split now comes first.

After the ECO, `scripts/clock_report.tcl` read a clock pin slew of 54.9 ps at the typical corner
on the ECO's extraction.

Second sign-off
---------------

With the split ECO, fill, stream and hand-off redone, `signoff run signoff/sennar_drp.toml --record`
ran on the new database with an empty pending list:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 444 s
   PASS  slack        54 of 54 items passed, 446 s
   PASS  clocks       15 of 15 items passed, 1563 s
   PASS  drc          3 of 3 items passed, 1781 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sennar_drp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, r12 against this run
   :header-rows: 1

   * - figure
     - r12 (`build/dev3`)
     - this run (`build/c4`)
   * - outline
     - 320.112 x 82.080 um, 3.90
     - 324.000 x 81.000 um, 4.00
   * - setup WNS, func SS / TT / FF
     - -49.9 ps at SS (55 endpoints)
     - +13.5 / +162.8 / +239.7 ps
   * - hold WNS, func SS / TT / FF
     - -4.5 / -1.2 / -2.3 ps
     - +24.1 / +18.3 / +9.2 ps
   * - clock skew, sign-off's figure
     - 180 ps
     - 57.4 ps
   * - mean clock arrival SS / TT / FF
     - 578 / 419 / 330 ps
     - 451 / 334 / 268 ps
   * - port skew, worst corner
     - 67.0 ps at SS, 8 registers over
     - 23.4 ps at FF, 0 of 604 over
   * - clock pin slew at TT
     - 62.2 ps at 4 pins
     - 54.9 ps, 0 pins over
   * - worst slew at SS (limit 320 ps)
     - 344 ps on a clock tree pin
     - 299 ps on a data pin, 0 over
   * - static drop, VDD / VSS
     - 2.31% / 1.85%
     - 2.20% / 1.92%
   * - judged deck markers
     - 0 in 60 of 297 windows
     - 0 in 60 of 297 windows
   * - power at TT
     - 116.0 mW
     - 117.2 mW
   * - cell area (sign-off)
     - 8,539 um2
     - 8,572.7 um2

The drop at 2.20% keeps 0.2 points against the 2.4% bar, more than the 0.09 points of r12, so the
grid was left as it is. The drop lies at the partial-sum macros at the east end of the north row,
where the VDD rail has no north bump.

Instances
---------

`scripts/count_instances.tcl` (`make instance-count`) classes every instance by the step that
added it. On the first pass's databases:

.. code-block:: text

   class                          5_place     6_cts   7_route     8_eco     final
   synthesis: unchanged             40968     40743     39981     39934     39934
   synthesis: resized                  32       257      1019      1066      1066
   synthesis: scan flop swap         7092      7092      7092      7092      7092
   synthesis: macro                    13        13        13        13        13
   tie: fanout repair                 230       214       214       214       214
   port buffer                        375       375       375       375       375
   repair: buffer                    3239      3257      3806      3806      3806
   repair: clone                        0         2         6         6         6
   clock tree                           0      1477      1477      1477      1477
   hold buffer                          0      5853     11329     11329     11329
   synthesis cells removed           3860      3860      3860      3860      3860
   all but physical-only            51949     59283     65312     65312     65312

Synthesis gave 51,952 cells at 8 lanes, the largest `LANES`, and placement repair ends at 51,949
after removing 3,858 of synthesis's buffers and inverters. The planned size of about 50,000 is
therefore what the design needs, and the rest of the growth is clock tree (1,477) and hold buffers
(11,329, 17% of the cells). Of the 5,853 hold buffers that the tree stage adds, 3,694 sit on scan
paths, where a flop's output feeds the next flop's scan input with no logic between, and the 5%
derates on the unshared part of two clock branches exceed the clock-to-output delay. The chains are
stitched by location, not by clock branch, so most scan hops cross branches. Ordering each chain
by clock leaf would take most of those buffers out and is not done. The second pass's ECO added
64 hold buffers and one clock buffer to these counts.

Not run or not checked
----------------------

The whole run was not one uninterrupted `make signoff` from a clean checkout: the synthesis was kept
from an earlier clean clone by its content digest, and the stages ran as separate `make` calls in
one build folder, the ECO twice. The deck ran on the default 60 of 297 windows only.
