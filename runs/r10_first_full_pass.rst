First full pass
===============

The whole flow ran from synthesis to GDS and the hand-off views, followed by
`signoff run signoff/sennar_drp.toml` and the project's own scripts, through `make signoff` in a
fresh clone of the repository. The clone was started at commit fa42957. When a stage failed or a
fault showed, the fix was committed, pulled into the same clone and `make signoff` started again,
so every stage whose inputs were unchanged in content was kept (`inputs unchanged, kept` in the
log) and the rest were rebuilt. The figures below are from the clone at commit 5bfcc07.

Faults found on the way
-----------------------

Four faults stopped or spoiled the pass before the final run. Each was found by a routed trial in
`build/flow` or by the sign-off command on it, and each fix is in the commit named.

.. list-table::
   :header-rows: 1

   * - fault
     - seen as
     - fix
     - commit
   * - extraction does not reach the timer
     - the routed report read +1.4 ps setup and +9.3 ps hold, equal to the global-route estimate
     - the extracted wires go through a SPEF file; the trial then read -23.1 ps setup and -14.0 ps hold
     - d3506f6
   * - `extract_parasitics` drops the router's patches
     - sign-off's `routing` check on the trial: 24,533 M2 minimum-area faults, "no wire has a patch"
     - the routed databases are written before extraction
     - 5c0ba34
   * - the stream reader drops 9 M2 slivers
     - sign-off's `lvs` and `drc`: "9 wires ... missing from the GDS", first at (166.434, 6.795) um
     - DEF paths are split at points with their own extension before streaming
     - f106b3f
   * - the ECO's detailed route stops on broken connectivity
     - `Error: checkConnectivity break, net sample_weight\[1\]`, then no progress for 30 minutes, twice
     - the ECO swaps threshold flavours only, and the global-route repair takes margins of 35 ps setup
       and 45 ps hold
     - e6bcc47 (not enough), 5bfcc07

The gap between the global-route estimate and the extracted wires was measured on two routed
databases, both repaired to a 10 ps margin at global route:

.. list-table::
   :header-rows: 1

   * - routed database
     - setup WNS, estimate / extracted (ps)
     - hold WNS, estimate / extracted (ps)
   * - trial in `build/flow`
     - +1.4 / -23.1
     - +9.3 / -14.0
   * - clone, commit f106b3f
     - -1.9 / -32.0
     - +9.7 / -32.1

Sign-off on the routed trial
----------------------------

Before the clone reached sign-off, the routed trial in `build/flow` (clock tree of commit fa42957,
routed with 10 ps margins, no ECO, filled by `flow/scripts/final.tcl` and streamed by
`flow/scripts/gds.py` of commit f106b3f) went through the whole command with a configuration that
differs from `signoff/sennar_drp.toml` only in the database and GDS paths (`build/final_test`).
The routing stage had written this database after extraction, so its wires carry no patches.

.. code-block:: text

   FAIL  slack        46 of 54 items passed
         fail setup/func/SS: -0.023136 ns, u_mbist.bist_enable$_SDFF_PP0_/QN to
              u_tilebuf.g_bank[0].u_bank.u_macro/wd_in[0]; 9 of 15225 endpoints miss
         fail hold/func/FF: -0.014045 ns, u_fill.beat_data[39]$_SDFFCE_PP0P_/QN to
              u_tilebuf.g_bank[4].u_bank.u_macro/wd_in[39]; 7 of 15225 endpoints miss
   FAIL  clocks       slew/func/TT: 84.544 ps (at most 60), 8 of 7092 pins over
   FAIL  electrical   slew/func/SS: 96 pins over; worst _93614_/A 0.7175 ns (at most 0.32)
   FAIL  ir           drop/VDD: 4.8267 % (at most 2.4), 33.8 mV at u_psum.g_byte[0].u_ram.u_macro
                      drop/VSS: 4.2233 % (at most 2.4), 29.6 mV at u_frontend.u_queue_ram.u_macro
   FAIL  routing      5 of 21 items passed (minimum area and corner spacing, see signoff/pending)
   FAIL  drc          3 of 11 items passed, 22,024 judged markers on 60 of 297 windows
   SIGNOFF FAIL dev (not signed off): 22 passed; failed: routing, ir, drc, slack, clocks,
         electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - result on the routed trial
   * - lock, design, bench, coverage, mutants, gatesim (24 items: the bench runs on the
       synthesized and on the final netlist), equiv, rtl, structure, crossings, size, placement,
       macros, grid, lvs, power, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - setup -23.1 ps (func and mbist, SS), hold -14.0 ps (FF), -4.1 ps (TT); shift setup +6.5 ns
   * - clocks
     - latency 584 ps and skew 115 ps at SS; slew 84.5 ps at 8 clock pins (at most 60 ps)
   * - electrical
     - 96 pins over the 320 ps slew limit at SS
   * - ir
     - 4.83% on VDD, 4.22% on VSS (at most 2.4%)
   * - power
     - 115.4 mW, of which 90.4 mW in the macros, at the typical corner on the workload
   * - antenna
     - not applicable: the kit has no antenna rules

The drop is twice the limit and about five times the grid-only estimate of the floorplan (0.86%,
r04). Sign-off counts the whole workload power and takes the kit's resistances, while the estimate
counted the macro currents alone on OpenROAD's resistor network; which of the differences
accounts for the gap was not found. The worst points are the macros at the two ends of the north
edge. The pad-wide M9 straps also break the deck's 2 um maximum width (M9.W.5), so the grid is
the next floorplan change.

The project's own scripts on the same trial database and its netlist:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - `scripts/check_floorplan.tcl` with CHAINS=1
     - all checks pass (16 chains of 443 to 444 flops)
   * - `scripts/check_cells.tcl`
     - SLVT 4,972 of 62,719 instances, 7.9%; gated flops 6,641 of 7,092, 93.6%
   * - `scripts/scan_shift/run.sh`
     - pass, 290 s
   * - `scripts/reset_x/run.sh` on the final netlist
     - RESET_X PASS
   * - `scripts/power/run.sh`
     - standard cells 8.15 mW at full load; idle 6.9% and quarter load 31.9% of it (limits 15% and
       40%), POWER PASS

`scripts/check_floorplan.tcl` first stopped on the routed database, because it read signal wire
shapes through a method that a wire object does not have. Signal wire layers are judged by
sign-off's routing check, so the script now reads only special wires for the layer check.

`runs/layout.png` is drawn from the routed trial's final database by `scripts/layout_cells.tcl`
and `scripts/layout_image.py`, with each unit's cells in a colour of their own and the macros in
dark grey.
