Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup at the slow corner,
hold is at the fast corner, and the area is standard cells without taps. Runs that were not
routed have no overflow or DRC figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, full-adder map
     - synthesis
     -
     -
     -
     -
     -
     - 5,663
     - r01_trial_synthesis
   * - first placement, full-adder map
     - detailed placement
     - -1,954
     - -557,702
     - -4.6
     - not routed
     - not routed
     - 6,443
     - r03_placement
   * - second placement, Kogge-Stone carries
     - detailed placement
     - -88.3
     - -13,906
     - -10.8
     - not routed
     - not routed
     - 7,340
     - r03_placement
   * - third placement, psum read registered, setup repair
     - detailed placement
     - +10.1
     - 0
     - -10.7 (no hold repair yet)
     - not routed
     - not routed
     - 7,388
     - r03_placement

   * - first clock tree and global route (by hand)
     - global route
     - -7.5
     - -14.5
     - -5.8
     - 0
     - not routed
     - not measured
     - r07_clock_tree
   * - coarse gates and enable flops at the root point (r08)
     - clock tree
     - -23.5
     - -103.4
     - +2.5
     - not routed
     - not routed
     - not measured
     - r08_clock_tree_root
   * - enable flops at the centre of each gate's sinks (r08)
     - clock tree
     - -11.1
     - -26.6
     - +2.5
     - not routed
     - not routed
     - not measured
     - r08_clock_tree_root
   * - routed trial in build/flow, before fill (r10)
     - detailed route, extracted
     - -23.1
     - -123.4
     - -14.0
     - 0
     - 0 in the router; sign-off: 24,533 M2 minimum-area faults (patches dropped)
     - 8,318 (sign-off placement figure)
     - r10_first_full_pass
   * - first full pass, make signoff in a fresh clone at 3024499 (r10)
     - GDS and sign-off
     - -9.3 (sign-off, SS)
     - -78.9 (sign-off, SS)
     - -11.8 (sign-off, FF)
     - 0
     - router 0; deck 477 judged markers in three power-grid rules
     - 8,360 (sign-off placement figure)
     - r10_first_full_pass
   * - uninterrupted make signoff in a fresh clone at 9bfb6cb (r11)
     - GDS and sign-off
     - -9.3 (sign-off, SS)
     - -78.9 (sign-off, SS)
     - -11.8 (sign-off, FF)
     - 0
     - router 0; deck 477 judged markers in three power-grid rules
     - 8,360 (sign-off placement figure)
     - r11_uninterrupted_pass
   * - new grid, tie cells, port registers, slew margin (r12), build/dev3
     - ECO, flow's own extraction
     - +2.3
     - 0
     - -16.7
     - 0
     - router 0
     - not measured
     - r12_power_grid
   * - balanced tree, 4:1 outline, routed ECO, build/c4 (r13, r16), first sign-off
     - GDS and sign-off
     - +2.6 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers
     - 8,567.8 (sign-off)
     - r16_closure
   * - same, ECO with clock leaf split (r16), second sign-off: SIGNOFF PASS
     - GDS and sign-off
     - +13.5 (sign-off, SS)
     - 0
     - +9.2 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers
     - 8,572.7 (sign-off)
     - r16_closure
   * - SLVT clock tree, clean clone of ede9cb4 (r18)
     - routing; the ECO's detailed route left 190 violations
     - -21.8 (flow's extraction, SS)
     - -39.8
     - +9.6 (flow's extraction, FF)
     - 0
     - router 0 at routing; 190 after the ECO
     - not measured
     - r18_release
   * - SLVT tree, ECO routed in its own process with clock wires kept, clean clone of 4fd5688 (r19)
     - GDS and sign-off: SIGNOFF FAIL, electrical only
     - +21.4 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers; 12 pins over the slew limit at SS
     - 8,538.5 (sign-off)
     - r19_eco_route
   * - slew repair after the ECO's route, clone of 64c6d66 pulled to b5b675d before the ECO (r20)
     - GDS and sign-off: SIGNOFF FAIL, clocks only
     - +22.8 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers; 0 pins over the slew limit; 12 clock pins over 60 ps at TT
     - 8,545.1 (sign-off)
     - r20_slew_repair
   * - repair rounds that keep the clock nets, clean clone of 52544a4 pulled to f5cd48b before the ECO (r21)
     - GDS and sign-off: SIGNOFF PASS (with the pending rows removed, c838011), `--release` PASS
     - +19.6 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers on three draws; clock pin slew 59.7 ps at TT
     - 8,544.2 (sign-off)
     - r21_eco_rounds
   * - first release 1.1 run, clean clone of fe0dc51 from an empty build folder (r24)
     - GDS and sign-off: SIGNOFF FAIL on slack (setup at SS) and record
     - -16.7 (sign-off, SS)
     - -21.2
     - +5.7 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers; clock pin slew 49.5 ps at TT
     - 7,995.8 (sign-off)
     - r24_release_1_1
   * - second release 1.1 run, clean clone of b1f67d1 from an empty build folder (r25)
     - ECO repair round 1: detailed route stopped with DRT-1231
     - -0.4 (flow, SS, before round 1)
     -
     - +0.9 (flow, FF, before round 1)
     - 0
     - router 0 at the ECO's route
     -
     - r24_release_1_1
   * - third release 1.1 run, BUFx2 delay cells ahead of the drivers, every repair round routed again; clean clone of 4828c22 from an empty build folder (r28)
     - GDS and sign-off: SIGNOFF FAIL on slack (hold at TT and FF), electrical (1 pin) and record
     - +18.8 (sign-off, SS)
     - 0
     - -4.1 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers on three draws (127 of 297 windows); clock skew 81.8 ps at SS
     - 7,838.0 (sign-off)
     - r28_release_1_1
   * - fourth release 1.1 run, incremental repair rounds with a full route on DRT-1231; clean clone of 0477eb6 from an empty build folder (r29)
     - GDS and sign-off: SIGNOFF FAIL on electrical (4 pins) and record
     - +23.2 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers; clock skew 82.9 ps (sign-off)
     - 7,812.5 (sign-off)
     - r29_release_1_1
   * - fifth release 1.1 run, split leaf fed by a copy of its delay cell and slew buffers in the repair rounds; clean clone of 4e067a5 from an empty build folder (r30)
     - GDS and sign-off: SIGNOFF PASS; the instance count failed on 11 unclassed slew buffers
     - +23.9 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers; clock skew 59.2 ps at SS
     - 7,802.7 (sign-off)
     - r30_release_1_1
   * - release 1.1 release run; clean clone of eb4bb81 from an empty build folder (r31)
     - GDS, sign-off and the project's scripts: SIGNOFF PASS, every script passes
     - +23.9 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers on three draws; clock skew 59.2 ps at SS
     - 7,802.7 (sign-off)
     - r31_release_1_1
   * - clock tree balanced again on the global routes; r31's stitched database, 8 threads (r32)
     - ECO and fill, no sign-off
     - +21.4 (ECO extraction, SS)
     - 0
     - +6.7 (ECO extraction, FF)
     - 0
     - router 0; clock skew 47.1 ps, insertion 449.6 ps at SS
     - not measured
     - r32_clock_balance
   * - release 1.2 release run; clean clone of b8a411c from an empty build folder, 8 threads (r33)
     - GDS, sign-off and the project's scripts: SIGNOFF PASS, every script passes
     - +21.1 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers; clock skew 46.5 ps, insertion 439.0 ps at SS
     - 7,947.6 (sign-off)
     - r33_release_1_2
   * - second release 1.2 run, side by side with r33; clean clone of b8a411c, 8 threads (r34)
     - GDS, sign-off and the project's scripts: SIGNOFF PASS, the same final.def and final.gds as r33
     - +21.1 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers
     - 7,947.6 (sign-off)
     - r33_release_1_2
   * - rebuild of the 1.2 database; clean clone of 31ee068, 8 threads (r35)
     - GDS, sign-off and the project's scripts: SIGNOFF PASS, the 1.2 hashes of final.def and final.gds
     - +21.1 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers
     - 7,947.6 (sign-off)
     - r36_metal_eco
   * - metal-only trial e1: route on the edited database, other nets special
     - detailed route of the 25 changed nets; DRT-0155 on old guides, then a crash writing access points
     -
     -
     -
     - 0
     - router 4 when it crashed
     -
     - r36_metal_eco
   * - metal-only trial e2: route in a scratch database from the DEF, other nets as special wires
     - merged layout, sign-off
     - +21.1 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - router 0; sign-off: 9 corner-to-corner spacings (M2, M3)
     - 7,947.6 (sign-off)
     - r36_metal_eco
   * - metal-only trial e3: e2 with the router's patches in the special wires
     - merged layout, sign-off's routing and deck
     -
     -
     -
     - 0
     - router 0; sign-off: 7 M3 corner spacings (deck 4)
     -
     - r36_metal_eco
   * - metal-only trial e4: held nets special for the global route, routed nets without guides for the detailed route
     - merged layout
     -
     -
     -
     - 0
     - router 0, no held net changed
     -
     - r36_metal_eco
   * - trial of the 1.3 steps of make signoff on r35's database (e4's stage)
     - 1.3 database, sign-off and the project's scripts: SIGNOFF PASS (30 passed, frozen judged), --release passes
     - +21.1 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers in the default draw and seeds 2 and 3 (128 of 297 windows)
     - 7,947.6 (sign-off)
     - r36_release_1_3
   * - release 1.3 run; clean clone of 28aece7, 8 threads (r36)
     - 1.2 rebuilt with its hashes and SIGNOFF PASS; 1.3 built, sign-off FAIL: the router check crashed reading the database, 29 checks passed
     - +21.1 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - router check crashed; deck 0 judged markers in three draws, 128 of 297 windows
     - 7,947.6 (sign-off)
     - r36_release_1_3
   * - second release 1.3 run, side by side with r36; clean clone of 28aece7, 8 threads (r37)
     - as r36, the same 1.3 final.def and final.gds
     - +21.1 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - router check crashed; deck 0 judged markers
     - 7,947.6 (sign-off)
     - r36_release_1_3
   * - merge of 1304d32 on r36's route files
     - 1.3 database, sign-off's router check alone (PASS 6 of 6), then the whole 1.3 sign-off: SIGNOFF PASS, 30 passed
     -
     -
     -
     - 0
     - router check 0
     -
     - r36_release_1_3
   * - reset-entry mend, 1988db1, 8 threads (r38)
     - stopped at the clock tree when r39 and r40 started
     - +10.3 (placement estimate)
     - 0
     - -10.9 (placement estimate)
     - not routed
     - not routed
     - 7,462.0 (placement)
     - r39_release_1_4
   * - release 1.4 run; clean clone of 487facb from an empty build folder, 8 threads (r39)
     - GDS, sign-off FAIL on gatesim (the idle check of the macro models), then SIGNOFF PASS (28) at 8b85572; clock report misses skew, insertion and port registers
     - +18.8 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers; clock skew 62.0 ps, insertion 485.1 ps at SS
     - 7,985.8 (sign-off)
     - r39_release_1_4
   * - second release 1.4 run, side by side with r39; clean clone of 487facb, 8 threads (r40)
     - as r39, the same final.def and final.gds
     - +18.8 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - router 0; deck 0 judged markers
     - 7,985.8 (sign-off)
     - r39_release_1_4
   * - trial of the routing stage on r39's tree: one balancing pass on the first global route (r41)
     - detailed route and its extraction; ECO not run
     - +5.1 (routed, flow SDC)
     - 0
     - -4.5 (routed, flow SDC)
     - 0
     - router 0; clock skew 41.8 ps, insertion 462.2 ps at SS
     -
     - r39_release_1_4
   * - release 1.5 run; clean clone of 54da0bd, 8 threads (r42)
     - stopped in the ECO stage on its placement check: a spare register resized over its neighbour
     - +16.5 (routed, flow SDC)
     - 0
     - -6.8 (routed, flow SDC)
     - 0
     - router 0; clock skew 41.7 ps, insertion 419.2 ps at SS on the routed extraction
     -
     - r42_release_1_5
   * - r42 resumed in its clone at bfa5ede, 8 threads, stages to the clock tree kept
     - GDS and hand-off views; sign-off and most project scripts not run
     - +21.1 (ECO route, flow SDC)
     - 0
     - +7.7 (ECO route, flow SDC)
     - 0
     - router 0; clock skew 55.2 ps, insertion 432.3 ps, clock pin slew 117.3 ps at SS (final)
     -
     - r42_release_1_5
   * - trial of the routing stage on r42's tree: the tree stage's delay cells taken out and the bare
       tree balanced once on the first global route (r43)
     - detailed route and its extraction; ECO not run
     - +15.8 (routed, flow SDC)
     - 0
     - -2.3 (routed, flow SDC)
     - 0
     - router 0; clock skew 58.8 ps, insertion 404.2 ps at SS, port registers 34.9 ps from the mean
     -
     - r42_release_1_5
   * - trial of the clock tree stage on r42's stitched database: far leaf buffers moved to the
       centre of their sinks (r44, bcd8109)
     - global route; stopped in detailed routing
     - -17.7 (global route, flow SDC)
     - -56.8
     - +2.5 (global route, flow SDC)
     - 0
     - not routed; tree 391.6 to 446.2 ps on the global routes
     -
     - r47_release_1_5
   * - release run of bcd8109, clean clone, 8 threads (r45)
     - stopped in the ECO's second repair round on RSZ-0074
     - +14.0 (ECO round 1, flow SDC)
     - 0
     - +8.0 (ECO round 1, flow SDC)
     - 0
     - router 0
     -
     - r47_release_1_5
   * - far leaves cut by bank channel in the clock tree stage, on r42's stitched database, 8
       threads (r46, bfc823b)
     - GDS, hand-off views, sign-off and every project script
     - +20.4 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - router 0; deck 0 judged markers; clock skew 43.2 ps, insertion 416.2 ps, pin slew 32.7 ps at SS
     - 7,994.1 (sign-off)
     - r47_release_1_5
   * - release run of bfc823b, clean clone, 8 threads (r47)
     - GDS and views, the same final.def, final.gds and final.odb as r46; sign-off not ended when
       the records were written
     - +20.4 (ECO round 2, flow SDC)
     - 0
     - +6.8 (ECO round 2, flow SDC)
     - 0
     - router 0
     -
     - r47_release_1_5
   * - release run of 61bf028 (the layout inputs of bfc823b), clean clone, 8 threads (r48)
     - GDS, hand-off views, sign-off and every project script; the same final.def and final.gds as
       r46 and r47
     - +20.4 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - router 0; deck 0 judged markers; clock skew 43.2 ps, insertion 416.2 ps, pin slew 32.7 ps at SS
     - 7,994.1 (sign-off)
     - r48_release_1_5

Other records: r02_reset_x (four-state reset simulation), r04_grid_ir (grid-only drop at the
floorplan), r05_mutants (mutants and coverage),
r09_rtl_freeze (RTL freeze and the outline), r13_clock_tree (the balanced tree), r14_parasitic_correlation
(global-route estimate against extraction), r15_bank_row (bank-row density and usage pictures),
r17_handoff (hand-off views and the timing models against flat timing), r18_release (the SLVT
tree, the clean run and its ECO, port paths by interface, the partial-sum macros in the workload),
r19_eco_route (the ECO routed in a process of its own, and the release run), r20_slew_repair
(the slew repair after the ECO's route), r21_eco_rounds (repair rounds that keep the clock nets,
and the signed-off release run), r22_hold_breakdown (hold buffers of release 1.0 by stage, class and
cause, and the estimate-to-extraction gap by stage), r23_handoff_models (timing models against flat
timing in both directions), r26_delay_cells (the tree's delay cells ahead of the branch drivers,
clock-tree trials), r27_eco_reroute (DRT-1231 in the repair rounds and a full detailed route), r33_clock_findings (the
latest clock pins and the delay cells of the second balancing on release 1.2), r36_metal_eco (the
metal-only stage of release 1.3, its trials and the 1.2 rebuild), r36_release_1_3 (the release
1.3 runs), r39_release_1_4 (the release 1.4 runs, the clock tree's misses and the trial r41), r42_release_1_5 (the
release 1.5 run, the spare register resized by the route's repairs, and the trial r43), r47_release_1_5
(the clock leaves of r42, the trials r44 and r46, the stopped run r45, r46's sign-off and the
release run r47), r48_release_1_5 (the release run r48, DRC seeds 2 and 3 on the release database
and the cause of r45's RSZ-0074).
