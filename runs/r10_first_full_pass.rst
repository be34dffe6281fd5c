First full pass
===============

The whole flow ran from synthesis to GDS and the hand-off views, followed by
`signoff run signoff/sennar_drp.toml` and the project's own scripts, through `make signoff` in a
fresh clone of the repository. The clone was started at commit fa42957. When a stage failed or a
fault showed, the fix was committed, pulled into the same clone and `make signoff` started again,
so every stage whose inputs were unchanged in content was kept (`inputs unchanged, kept` in the
log) and the rest were rebuilt. The final pass ran at commit 3024499: `make flow` from the kept
clock tree onwards, then the two parts of the `make signoff` recipe, `signoff run` and
`make -k own-checks`, side by side to save time.

Faults found on the way
-----------------------

Six faults stopped or spoiled the pass before the final run. Each was found by a routed trial in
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
     - the ECO swaps threshold flavours only, and the global-route repair keeps a 25 ps setup margin
     - e6bcc47 (not enough), 5bfcc07, 898bb2a
   * - hold repair at global route does not finish with a large margin
     - 10,900 endpoints at 45 ps and 8,062 at 25 ps, no result after 40 and 26 minutes
     - the hold margin stays at 10 ps and the hold misses are listed
     - 898bb2a
   * - `repair_timing -sequence vt_swap` crashes
     - `Signal 11 received` in `RepairSetup::repairSetup_Legacy`
     - the ECO swaps the cells of failing setup paths to SLVT by script
     - 3024499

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

Stages of the final pass
------------------------

.. code-block:: text

   clock tree: slow corner, 7092 registers, insertion 497.4 to 659.5 ps, skew 162.2 ps
   global route: repaired, setup WNS -0.4 ps TNS -0.4 ps, hold WNS 9.9 ps TNS 0.0 ps
   routed: 0 DRC violations, 0 antenna nets, setup WNS -24.7 ps TNS -48.2 ps, hold WNS -33.6 ps TNS -1745.7 ps
   eco: pass 1, 5 failing endpoints, 48 cells swapped to SLVT
   eco: repaired, setup WNS 2.9 ps TNS 0.0 ps, hold WNS -33.6 ps TNS -1745.7 ps
   final: 36820 decap cells (7600.2 um2) and 29602 filler cells placed
   gds: 3384 segments with their own extension split into paths of their own
   gds: merged cleanly
   liberty slow: 187 clock-to-output arcs, clk to m_axi_araddr[7] 692.45935

The routed slack is read on the stage's own extraction (OpenRCX with the platform's rules). Hold
repair at global route kept its 10 ps margin, so the routed hold miss of 33.6 ps at the fast
corner stands; the ECO cannot add hold buffers without routing them.

Sign-off of the final pass
--------------------------

`signoff run signoff/sennar_drp.toml --out build/signoff/full -j 10` in the clone, on its
`build/flow/final.odb` and `final.gds`:

.. code-block:: text

   FAIL  routing      6 of 7 items passed
         pending/* nothing fails under the pending row sennar_drp:routing: remove the row
   SIGNOFF FAIL sennar_drp (not signed off): 21 passed; failed: routing; open: ir, drc, slack,
         clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The one failure is the pending row of the routing check, which the run found clean (0 router
violations), so the row was removed. With it gone the verdict is OPEN. The `lock` check was not
applicable in the clone, which has no locked limits beside it; the limits file is the same.

.. list-table::
   :header-rows: 1

   * - check
     - result of the final pass
   * - design, bench, coverage, mutants, gatesim (24 items, the BIST runs on the final netlist
       among them), equiv, rtl, structure, crossings, size, placement, macros, grid, routing,
       lvs, power, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - setup -9.3 ps at SS (20 endpoints, from `rgn_data[39]`); hold -11.8 ps at FF (215
       endpoints), -9.9 ps at SS, -9.1 ps at TT; shift setup +6.5 ns
   * - clocks
     - latency 576 ps, skew 157 ps at SS; slew 91.1 ps at 8 pins (at most 60); port skew 52.7 ps
       at FF on `u_clkctrl.m_axi_aresetn` (at most 46.9)
   * - electrical
     - 102 pins over the 320 ps slew limit at SS
   * - ir
     - 4.83% on VDD, 4.22% on VSS (at most 2.4%)
   * - drc
     - 477 judged markers on 60 of 297 windows, all in the power grid: M6.W.2 (456), M9.W.5 (12),
       V7.M7.EN.1 (9)
   * - power
     - 115.7 mW at the typical corner on the workload, 90.4 mW of it in the macros
   * - record
     - no row yet in runs/signoff.csv

The ir check read the bump points committed before this pass, which lie 0.648 um west of those
that the clone's own floorplan wrote (`make power-sources-check` failed on the difference). Both
sets lie on the 16 um M9 straps under the pads. The clone's points are now committed. A second
fresh clone, made for the CI check of commit 53afacc, wrote exactly the committed points, so the
older points came from a stale build in the main checkout, whose cause was not traced.

The project's scripts in the clone (`make -k own-checks`):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - reset-x-final
     - RESET_X PASS
   * - check-final
     - all checks pass (utilization, keep-outs, pin sides, macro orientation, layers, 16 chains)
   * - check-cells-final
     - SLVT 5,742 of 63,183 instances, 9.1%; gated flops 6,641 of 7,092, 93.6%
   * - scan-shift
     - SCAN_SHIFT PASS, 14,236 output bits and 21,276 flop states, 286 s
   * - power-sources-check
     - failed, see above
   * - power-ratio
     - standard cells at TT: 25.79 mW on the workload (43,904-cycle window), 1.88 mW idle, 8.30 mW
       at quarter load; idle 7.3% and quarter load 32.2% of full load (limits 15% and 40%),
       POWER PASS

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
     - standard cells 25.5 mW at full load; idle 6.9% and quarter load 31.9% of it (limits 15% and
       40%), POWER PASS

`scripts/check_floorplan.tcl` first stopped on the routed database, because it read signal wire
shapes through a method that a wire object does not have. Signal wire layers are judged by
sign-off's routing check, so the script now reads only special wires for the layer check.

`runs/layout.png` is drawn from the final database of the final pass by `scripts/layout_cells.tcl`
and `scripts/layout_image.py`, with each unit's cells in a colour of their own and the macros in
dark grey.
