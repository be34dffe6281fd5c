Release 1.4 runs
================

Two runs of `make signoff` (8 threads, the release count) side by side, each in a clean clone of
487facb with an empty build folder and an empty HOME, r39 and r40, both started at 17:57 UTC. Both
ran uninterrupted and ended with exit 2, r39 after 3 h 36 min 19 s and r40 after 3 h 35 min 55 s,
on a machine that also ran CI, a bench run and, from 20:45, a trial of the routing stage. Both
printed the same hashes:

.. code-block:: text

   release hash: 7878c9b350dc6069ddcf9f3d060521bd3809ec2280cf7fb3d3a58cd67264098c  final.def
   release hash: ddebb09aefa8231a57475944d2e7d968d5853a659cd4f90166b0ce1ca0d26bee  final.gds
   SIGNOFF FAIL sennar_drp (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The figures below come from r39. Stage times: synthesis 229 s, placement with the spares 808 s,
clock tree 388 s, routing with the second balancing 2,954 s, ECO 211 s and its route and repair
rounds 3,562 s, fill and stream 164 s. A run r38 of 1988db1, with the same RTL and flow, was
stopped at the clock tree when these runs started.

Flow
----

.. code-block:: text

   placed: 53186 cells, 7462.0 um2, setup WNS 10.3 ps TNS 0.0 ps, hold WNS -10.9 ps TNS -1180.6 ps
   clock tree: balance pass 3 on the placement estimate, 7191 sinks, 359.0 to 389.4 ps
   global route: balance pass 1 on the global routing estimate, 7191 sinks, 381.7 to 485.4 ps
   global route: balance pass 2 on the global routing estimate, 7191 sinks, 414.0 to 458.7 ps
   global route: balance pass 3 on the global routing estimate, 7191 sinks, 390.0 to 458.8 ps
   global route: repaired, setup WNS -2.2 ps TNS -2.2 ps, hold WNS -11.2 ps TNS -107.1 ps
   routed: 0 DRC violations, 0 antenna nets, setup WNS 3.2 ps TNS 0.0 ps, hold WNS -32.6 ps TNS -1439.9 ps
   eco: 388 cells swapped to SLVT, 278 hold buffers added, 1 clock leaves split
   eco route: round 0 has 9 slew and capacitance violators, hold WNS -20.0 ps, setup WNS -37.5 ps at SS
   eco route: round 1 has 0 slew and capacitance violators, hold WNS 8.0 ps, setup WNS 18.8 ps at SS

The scan swap kept `u_clkctrl.test_mode_applied` out of the chains (`kept out of scan`), and the
floorplan check found it as the one listed non-scan register. The ECO's route and repair rounds met
no DRT-1231.

Sign-off
--------

The one failed check was `gatesim` on the `idle` run with `+no_macro_enable`, from seeds 2 and 3
on the synthesized netlist and 1 and 3 on the final one:

.. code-block:: text

   fail final/test=idle,no_macro_enable: fails from seed1, seed3: %Error: fakeram_256x64.sv:39:
   Assertion failed in sennar_drp_tb.dut.u_u_coordgen.u_offset_ram.u_macro: ... enabled while the
   engine must be idle

The macro models counted every enable from time 0. Before the mend the bench's `test_mode` = 1
held every SRAM disabled from the first edge, and the mend takes `test_mode` into the SRAMs only
once the units are in reset, so from a random start an SRAM can be enabled in the first edges,
before the reset has reached the units. The RTL bench passed in every run. Commit 8b85572 starts the models' check at the ninth edge, within the bench's first
reset, and changes no file that the layout reads.

`signoff run signoff/sennar_drp.toml` at 8b85572 on r39's database gave `SIGNOFF PASS sennar_drp:
28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`, with `gatesim` 24 of 24.
The lock was not applicable there because the clone lies outside the project's own folder, and
`--only lock` in the checkout passed (3 of 3). With the lock placed beside the clone,
`signoff run signoff/sennar_drp.toml --release` at 8b85572 gave `SIGNOFF PASS sennar_drp: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults`. `make handoff-compare` passed at SS and
FF (44 arcs each, none optimistic by more than 1 ps).

`signoff run signoff/sennar_drp.toml --only drc --seed 2` and `--seed 3` on r39's database, each
with its own `--out`, passed with 0 judged markers. With the default draw of the `--release` run,
`scripts/drc_windows.py` counts:

.. code-block:: text

   release_8b85572 and drc_seed2: 22 windows in both
   release_8b85572 and drc_seed3: 18 windows in both
   drc_seed2 and drc_seed3: 19 windows in both
   together: 129 distinct windows of 297 (43.4%) in 3 draws

Sign-off's figures: setup +18.8 ps at SS and hold +8.0 ps at FF in every mode, port skew 24.5 ps at
SS and 27.8 ps at FF (at most 46.9 ps), clock pin slew 52.6 ps at TT, static drop 2.24% (VDD) and
1.91% (VSS), 0 judged DRC markers in the default draw, cell area 7,985.8 um2, power on the workload
116.3 mW, coverage 99.4% of lines and 98.9% of branches, mutants 29 of 30 and 18 of 20. The record
check passed within 2% of the figures of release 1.2.

Worst paths (`make worst-paths`): the setup path at SS runs from the tile buffer's
`lane_pixel[45]` to lane 5's product register, launched at 511.7 ps and captured at 442.9 ps
(skew -68.8 ps), and the hold path at FF is a scan hop from `u_packer.held_sum[117]` to
`u_psum.stored[137]`.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - `scripts/clock_report.tcl`, SS
     - MISS: insertion 423.0 to 485.1 ps (450 ps), skew 62.0 ps (50 ps); port registers within
       24.5 ps of the mean, clock pin slew 56.6 ps
   * - `scripts/clock_report.tcl`, TT
     - skew 55.6 ps, port registers within 24.5 ps, clock pin slew 52.6 ps
   * - `scripts/clock_report.tcl`, FF
     - MISS: port registers within 27.8 ps of the mean (25 ps); skew 57.3 ps, clock pin slew
       52.2 ps
   * - `scripts/count_instances.tcl`
     - failed at 487facb on one ECO hold buffer without a class (`eco_hold11015`); at 711cbe5
       57,107 instances without fill, decap, taps and endcaps: 48,181 from synthesis, 728 spare
       cells, 1,913 clock tree, 1,508 hold buffers, 4,188 repair buffers and clones
   * - `scripts/power/run.sh`, TT
     - failed at 487facb on its parasitic share (98.97% of drivers, 599 unannotated, 588 of them
       spare gate outputs without a load); at 711cbe5 every driver with a load annotated,
       26.13 mW at full load (clock network 7.89, registers 7.83, logic 10.41), idle 8.4%,
       quarter 33.2%, straddling load 16.83 mW
   * - `scripts/check_spares.tcl`
     - 28 complete groups, 728 of 57,107 instances (1.27%), every register within 25 um of a
       complete group (worst 23.0 um, `u_packer.u_pool_slice.out_data[41]`)
   * - `scripts/check_cells.tcl`
     - SLVT 7,077 of 57,094 instances (12.4%), gated flops 6,641 of 7,178 (92.5%)
   * - `scripts/scan_shift/run.sh`
     - 7,177 flops on 16 chains of 448 to 449, 14,391 output bits and 21,531 flop states checked
   * - `scripts/check_floorplan.tcl`
     - passes; every scan flop on exactly one chain, 7,177 of 7,177, one listed non-scan register
   * - `scripts/reset_x/run.sh`
     - every control output known from cycle 4 after reset
   * - bump sources against the floorplan
     - equal

Clock tree
----------

The routed database's extraction (7_route) already read 422.4 to 488.7 ps at SS. The latest sinks
are bank output registers of the tile buffer (`u_tilebuf.bank_data[53..61]`, 488 ps), whose branch
starts behind `clknet_1_1_0_clk`, a top-level net of four loads with 40 ps of wire delay and 139 ps
of slew at SS, and behind eight BUFx2 delay cells, four from the tree stage's balancing on the
placement estimate and four from the routing stage's, two of them from its second and third
passes. The routing stage balanced three times on
its global routes. The first, full route read the tile buffer's branch at 485.4 ps, close to the
extraction, and set the target there. The incremental routes after each pass read the same sink
(`bank_data[318]`) at 449.4 and then 392.9 ps with no cell changed on its path, so passes 2 and 3
took the branch for an early one and delayed it further. A second full route of the unchanged
tree stage database, in a probe, read the latest sink at 506.0 ps against 485.4 on the first, so
even a full global route carries some 20 ps of noise on this branch.

The trial r41 ran the routing stage on r39's tree stage database with one balancing pass on the
first global route and no later pass. Its extraction after detailed routing read 420.4 to 462.2 ps
at SS, skew 41.8 ps and port registers within 21.6 ps of the mean, with setup WNS +5.1 ps and
hold WNS -4.5 ps before the ECO (r39: +3.2 and -32.6 ps). Its ECO stage was not run, and the change
is not in the flow of this release. The insertion would still miss 450 ps by 12 ps.
