Slew repair after the ECO's route
=================================

The release run of r19 failed sign-off on slew alone: 12 pins over the 320 ps limit at SS on long
nets that the ECO's new route had drawn differently from the routing stage. The ECO's route
(`flow/scripts/eco_route.tcl`) now times its own route on an extraction and repairs what is over
the limit, in up to three rounds, in the same OpenROAD process:

1. The database is written and extracted in a child OpenROAD process (`flow/scripts/extract.tcl`),
   because `extract_parasitics` drops the router's patches from the database it runs in. The
   parasitics are read back with `read_spef` at both corners.
2. If any pin is over its slew or capacitance limit, `repair_design` runs with a margin of 10% in
   round 1 (20% and 30% in later rounds), with `-match_cell_footprint`, inside an incremental
   global route.
3. Every cell whose master is unchanged is locked, the new buffers and resized cells are placed
   by `detailed_placement`, and `check_placement` must pass.
4. The detailed route runs again in the same process, where it is incremental. The stage refuses
   any DRC violation, antenna net or net without wires, and any new cell other than a buffer.

Runs
----

Every run is `make signoff THREADS=8 SIGNOFF_THREADS=8` in the build folder of a clean clone of
commit 64c6d66, with an empty home folder. The first run built every stage from an empty build
folder up to `8_eco_pre.odb`. Each later run is the same clone pulled to the next commit, which
changed only `flow/scripts/eco_route.tcl`, so the stages before the ECO's route kept their
databases by the digest of their inputs.

.. list-table::
   :header-rows: 1

   * - commit
     - result
   * - 64c6d66
     - the ECO's route as in r19, 0 violations, 12 slew violators at SS on the extraction; the stage
       then stopped with signal 11 in `sta::max_fanout_violation_count` (a trial in the build folder
       of r19 at 6 threads stopped the same way)
   * - 1e87951 (count without the fanout call)
     - round 1: repair_design found 36 slew violations, inserted 30 buffers and resized 2 cells
       (_74017_ AO21x1 to AO21x2, hold9179 BUFx2 to BUFx3); the detailed route ended at 0
       violations but left 4 clock nets without wires (clknet_3_3__leaf__48895_,
       clknet_3_3__leaf__48894_, clknet_4_6__leaf__48832_, clknet_delay_174); the stage refused
       it (same at 6 threads)
   * - 1ae2c31 (up to two more detailed routes)
     - the second and third detailed routes started at 0 violations and left the same 4 nets
       without wires
   * - a5f8a0f (those nets marked changed in an incremental global route)
     - the 4 nets had 0 guides before and after the incremental global route; stopped by hand
   * - b5b675d (a full global route before a further detailed route)
     - round 1 as above; the 4 nets got 23 to 31 guides and the next detailed route routed them
       (36 to 0 violations); 1 pin left over the limit (_73984_/B, 377.7 ps at SS). Round 2
       (margin 20%): 32 slew violations found, 26 buffers in 30 nets, 2 cells resized; its
       detailed route left 6 other clock nets without wires, which the full global route and one
       more detailed route routed (76 to 0 violations); 0 pins over the limit. The ECO's route took
       74 min 31 s with a trial of 6 threads running beside it

The 4 nets are clock nets. The clock nets keep their wires from the routing stage, and the global
route of the ECO's route skips nets that have wires (64,188 nets routed of 65,864), so they have
no guides. In a probe on the round-0 database with the 4 nets' wires taken off, a full
`global_route` routed only those 4 nets (103 um) and added their 118 guides to the 547,419 in the
database, and the detailed route that followed routed them with every net routed. Before the
repair, each of the 4 nets had its wires, and they were still there after the repair, the
placement and the incremental global route. The router removed them.

.. list-table:: The flow's extraction after each round (eco_route.log)
   :header-rows: 1

   * - round
     - setup WNS at SS
     - hold WNS at FF
     - pins over the slew or capacitance limit
   * - 0 (the route of r19)
     - +21.4 ps
     - +10.0 ps
     - 12 (worst place5486/A, 460.7 ps)
   * - 1
     - +21.3 ps
     - +10.0 ps
     - 1 (_73984_/B, 377.7 ps)
   * - 2
     - +22.8 ps
     - +3.3 ps
     - 0

Hold at FF fell from +10.0 to +3.3 ps in round 2, where six clock nets were routed again. The
stage does not repair hold after the slew repair. Sign-off's slack check measures it.

The pin that round 1 left is the load of a 2-pin net of 44 um (_31753_, 22.4 fF of wire) driven
by an OR3x1, with 289 ps at the pin on the worst setup path through it. repair_design did not
change that net in round 1. A trial script outside the flow, on the round-1 database, that only
replaced the driver with OR3x2, placed it, routed globally and in detail from the database read
from disk, and extracted, left 0 pins over the limit with setup +21.3 ps at SS and hold +10.0 ps
at FF. It is not in the stage.

Sign-off
--------

`signoff run signoff/sennar_drp.toml` on the database of b5b675d, inside the same `make signoff`:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 218 s
   PASS  slack        54 of 54 items passed, 219 s
   FAIL  clocks       12 of 15 items passed, 533 s
           fail slew/func/TT: 86.728 ps (at most 60), u_fill.beat_data[106]$_SDFFCE_PP0P_/CLK; 12 of 7092 pins over
   PASS  ir           2 of 2 items passed, 635 s
   PASS  drc          3 of 3 items passed, 822 s
   figures: ... cell_area_um2=8545.1 wire_length_um=3.5633e+05 power_mw=119.18 setup_slack_ns=0.022769 hold_slack_ns=0.00333 ...
   SIGNOFF FAIL sennar_drp (not signed off): 27 passed; failed: clocks

The project's own scripts ran on the same database, in the same `make signoff`:

.. code-block:: text

   RESET_X PASS
   check_floorplan: all checks pass
   SLVT 6171 of 64884 instances, 9.5% (limit 32%)
   gated flops 6641 of 7092, 93.6% (at least 90%)
   SCAN_SHIFT PASS
   idle/full standard-cell power 8.3% (2.371 of 28.713 mW), limit 15%, pass
   quarter/full standard-cell power 33.1% (9.508 of 28.713 mW), limit 40%, pass
   clock_report: slow, 7105 clock pins (13 SRAM), insertion 373.4 to 415.1 ps, mean 390.2 ps, skew 41.7 ps
   clock_report: typical, worst clock pin slew 86.7 ps at u_fill.beat_data[106]$_SDFFCE_PP0P_/CLK
   MISS clock pin slew at the typical corner: 86.7 ps, at most 60.0 ps
   clock_report: fast, 7105 clock pins (13 SRAM), insertion 237.6 to 274.0 ps, mean 252.7 ps, skew 36.3 ps
   count_instances: every instance classed (64,897 without physical-only cells in 8_eco.odb, 3,740 repair buffers)

The whole `make signoff` of b5b675d took 116 min 37 s, with every stage before the ECO's route
kept from the first run. The first run had built them from an empty build folder (routing
55 min 41 s).

The slew class is closed: `electrical` passes in every mode and corner. The new miss is the
clock pin slew at TT, 86.7 ps against 60 ps on 12 pins. The worst pin's net is clknet_delay_422,
one of the six clock nets that the detailed route of round 2 left without wires and that were
routed again from a new global route. The same pin read 57.1 ps in r19, where every clock net
kept the routing stage's wires. So the repair's detailed route must not lose clock wires, or the
clock nets that it loses must be routed again on their old layers and path.

Open, in this order:

- Keep the clock wires through the repair rounds. The upsizing trial above, routed from the
  database read from disk, lost no net. Sizing the drivers of the few nets left over, instead of
  a second round of repair_design with its 26 buffers, would also leave fewer changes near the
  clock nets.
- Hold at FF is +3.3 ps after the repair, against +10.0 ps before it. It passes, with little
  margin.
- `--release`, `--record`, `make handoff-compare`, `make port-paths` and the drop maps were not
  run on this database.

The deck ran twice more on this database, each with a seed of its own and its own output folder
(`signoff run signoff/sennar_drp.toml --only drc --seed 2` and `--seed 3`, 3 threads each):

.. list-table::
   :header-rows: 1

   * - seed
     - windows drawn
     - judged markers
     - markers in rules that stock blocks break too
   * - default (inside `make signoff`)
     - 60 of 297
     - 0
     - 257,087 in 19 rules
   * - 2
     - 60 of 297
     - 0
     - 257,671 in 18 rules
   * - 3
     - 60 of 297
     - 0
     - 258,314 in 19 rules

The counts of the stock-block rules differ between the seeds, so each seed drew other windows.
Sign-off does not report which windows each draw covered, so the share of the die covered by the
three draws together is not known.

CI (`.ci/run` on a clean clone of e0e6591, 6 threads, empty home folder) passed in 15 min 33 s.

`runs/layout.png` is now drawn from the final database of this run by `scripts/layout_cells.tcl`
and `scripts/layout_image.py`.
