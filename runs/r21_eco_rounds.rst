Repair rounds that keep the clock nets
======================================

The run of r20 failed sign-off on `clocks` alone: 12 register clock pins over 60 ps at TT, worst
86.7 ps at u_fill.beat_data[106] on clknet_delay_422, one of the clock nets that the slew repair's
detailed routes had left without wires and that were routed again from a new global route. This
record finds why the nets were lost and what else the repair rounds changed, and gives the run of
the changed ECO route.

Probes
------

Each probe is an OpenROAD script outside the flow, run on databases of the r20 build folder (a
clean clone of 64c6d66 pulled to b5b675d), with the round code of the stage or a copy of it. The
databases and logs were not kept in the repository.

.. list-table::
   :header-rows: 1

   * - probe
     - input
     - what ran
     - result
   * - V1
     - `8_eco_round0.odb` of r20 and its extraction
     - round 1 as in r20 (repair_design at a 10% margin, placement, incremental global route,
       detailed route) in a new process, clock nets without guides
     - 36 slew violations found, 30 buffers, 2 cells resized (_74017_, hold9179), as in r20;
       detailed route 535 to 0 violations, 0 nets without wires (r20, in the process that had
       routed the ECO: 4 clock nets); extracted setup +21.2 ps at SS, hold +10.0 ps at FF, 1 pin
       over the slew limit
   * - W
     - the result of V1 as round 1
     - `flow/scripts/eco_round.tcl` of 123e625 (round 2 at a 20% margin in a new process, no
       guides on the clock nets)
     - 26 buffers, 2 cells resized; the detailed route left 2 clock nets without wires
       (clknet_delay_422, clknet_delay_217); a full global route and a second detailed route
       routed them; extracted setup +21.4 ps at SS, hold +3.1 ps at FF, 0 slew violators
   * - V2
     - V1, with the guides of every clock net copied from `8_eco_pre.odb` (39,851 guides on
       1,670 nets)
     - round 2 as in W
     - the same 26 buffers and 2 resized cells; 0 nets without wires; setup +21.4 ps, hold
       +3.1 ps at FF, 0 slew violators. `scripts/clock_report.tcl` at TT: worst clock pin slew
       60.9 ps at u_fill.beat_data[106], over 60 ps. The repair had resized
       u_fill.beat_data[97], a register on the same clock net, from SDFHx1 (LVT) to SDFHx2 (RVT),
       and u_psum.a_tag[9], another register
   * - 52544a4
     - V1 with the guides, as in V2
     - `eco_round.tcl` with set_dont_touch on every cell on a clock net
     - stopped: RSZ-3006, no buffer may go before a pin of a dont-touch cell
       (u_tilebuf.g_bank[2].u_bank.u_macro/wd_in[33])
   * - W3
     - V1 with the guides
     - `eco_round.tcl` of 3ffb538: the cell families of the registers and clock gates on clock
       nets (SDFHx, ICGx: 84 library cells, the masters of 7,183 cells) barred from the repair
     - 32 slew violations found, 28 buffers, 0 cells resized; 0 nets without wires, 0 DRC
       violations; worst clock pin slew 57.5 ps at TT (passes); 0 slew violators; hold -0.8 ps
       at FF on u_psum.a_tag[9] to u_tilebuf.bank_data[487]/SI, a scan hop whose source net the
       repair had buffered
   * - W3, round 3
     - the result of W3
     - `eco_round.tcl` of f5cd48b: a round for the hold miss alone
     - repair_timing -hold found 2 endpoints and inserted 2 buffers; 0 nets without wires, 0 DRC
       violations; extracted setup +21.4 ps at SS, hold +9.6 ps at FF, 0 slew violators; worst
       clock pin slew 57.5 ps at TT

So the clock nets were lost because they had no guides: the ECO's route took every guide off, and
a global route skips nets that have wires. A detailed route that rips up such a net cannot route
it again. In the process that had already routed the ECO this happened in every repair round; in a
new process it happened in round 2 but not in round 1. With the routing stage's guides on the
clock nets, no net was lost. Separately, the repair resized registers on clock nets, which raised
the clock pin slew of their neighbours, and its buffers on a scan output net cost a scan hop its
hold margin.

Changes
-------

- `flow/scripts/eco_route.tcl` takes off the wires and guides of the signal nets only; the clock
  nets keep both. It refuses a clock net with wires and no guides.
- Each repair round runs in an OpenROAD process of its own (`flow/scripts/eco_round.tcl`, driven
  by `flow/eco_route.sh`), reading the previous round's database and extraction from disk.
- The cell families of the registers and clock gates on clock nets (in this design SDFHx and
  ICGx) are barred from the repair by `set_dont_use`, and the round refuses any resized cell on a
  clock net. Their output nets are buffered instead.
- Every repair round runs `repair_timing -hold` with a 5 ps hold margin and a 10 ps setup margin
  after the slew repair, and a hold miss at either corner on a round's extraction starts a round
  of its own. Up to four rounds.

Runs
----

Two runs of `make signoff THREADS=8 SIGNOFF_THREADS=8`, each with an empty home folder:

- In the build folder of r20 (a clean clone of 64c6d66, every stage up to `8_eco_pre.odb` built
  there from an empty folder), pulled to f5cd48b: every stage before the ECO's route was kept by
  the digest of its inputs. Sign-off and the project's scripts were stopped after the sign-off
  run, since the second run below gave the same figures.
- A clean clone of 52544a4 into an empty folder, pulled to 3ffb538 and then to f5cd48b while the
  routing stage ran, before the ECO's route started. The commits after 52544a4 change only
  `flow/scripts/eco_round.tcl` and `flow/eco_route.sh`, which only the ECO's route reads. The whole
  `make signoff` took 11,017 s (3 h 3 min 37 s): synthesis 155 s, placement 546 s, clock tree
  322 s, routing 3,308 s, the ECO 109 s, the ECO's route and its rounds 3,737 s.

Both runs gave the same repair rounds and the same figures (setup +19.6 ps at SS and hold +9.9 ps at
FF on the flow's extraction, sign-off's figures below to the last digit that was compared).

.. list-table:: The flow's extraction after each round (eco_route.log of the clean clone)
   :header-rows: 1

   * - round
     - repair
     - setup WNS at SS
     - hold WNS at FF
     - pins over the slew or capacitance limit
   * - 0 (the ECO's route)
     -
     - +19.1 ps
     - +9.5 ps
     - 14
   * - 1
     - 37 slew violations found at a 10% margin, 30 buffers, 2 cells resized (none on a clock
       net); 2 hold buffers; 0 nets without wires
     - +19.6 ps
     - +9.7 ps
     - 1
   * - 2
     - 28 slew violations found at a 20% margin, 24 buffers; no hold endpoint under 5 ps on the
       estimate; 0 nets without wires
     - +19.6 ps
     - -0.7 ps
     - 0
   * - 3
     - 1 hold endpoint, 1 buffer; 0 nets without wires
     - +19.6 ps
     - +9.9 ps
     - 0

No detailed route of the rounds left a net without wires, and each ended at 0 violations and 0
antenna nets.

Sign-off
--------

`signoff run signoff/sennar_drp.toml` inside the `make signoff` of the clean clone failed only on
the pending rows of the clock slew, under which nothing failed any more:

.. code-block:: text

   FAIL  clocks       15 of 18 items passed, 496 s
           fail pending/slew/func/TT: nothing fails under the pending row sennar_drp:clocks:slew/func/TT: remove the row
   SIGNOFF FAIL sennar_drp (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The rows, and the project's clock insertion row, were removed (c838011), the clone was pulled to
096ae42, and `make signoff` ran again in it with every stage kept. Its sign-off run, the `--record` run that
wrote runs/signoff.csv and the `--release` run each ran on that database:

.. code-block:: text

   make signoff (second, stages kept):
   PASS  slack        54 of 54 items passed, 230 s
   PASS  electrical   19 of 19 items passed, 228 s
   PASS  clocks       15 of 15 items passed, 525 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  drc          3 of 3 items passed, 780 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=8544.2 wire_length_um=3.5611e+05 power_mw=119.2 setup_slack_ns=0.019602 hold_slack_ns=0.009923 ...
   SIGNOFF PASS sennar_drp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sennar_drp.toml --record (-j 6, 1,126 s):
   SIGNOFF PASS sennar_drp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/sennar_drp.toml --release (-j 6, 1,011 s, after the --record run, with its
   runs/signoff.csv in the clone):
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sennar_drp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own scripts, in both `make signoff` runs of the clean clone, on the same database,
with the same lines (the second `make signoff` took 1,849 s and ended with status 0):

.. code-block:: text

   RESET_X PASS
   check_floorplan: all checks pass
   SLVT 6170 of 64885 instances, 9.5% (limit 32%)
   gated flops 6641 of 7092, 93.6% (at least 90%)
   SCAN_SHIFT PASS
   idle/full standard-cell power 8.3% (2.373 of 28.725 mW), limit 15%, pass
   quarter/full standard-cell power 33.1% (9.513 of 28.725 mW), limit 40%, pass
   clock_report: slow, 7105 clock pins (13 SRAM), insertion 374.9 to 417.6 ps, mean 391.3 ps, skew 42.6 ps
   clock_report: typical, 7105 clock pins (13 SRAM), insertion 285.9 to 324.4 ps, mean 301.2 ps, skew 38.5 ps
   clock_report: typical, worst clock pin slew 59.7 ps at u_fill.beat_data[106]$_SDFFCE_PP0P_/CLK
   clock_report: fast, 7105 clock pins (13 SRAM), insertion 238.7 to 275.4 ps, mean 253.6 ps, skew 36.7 ps
   count_instances: every instance classed (64,898 without physical-only cells in final.odb:
     3,738 repair buffers, 10,883 hold buffers, 1,577 clock tree)

The clock report's worst clock pin slew at TT equals sign-off's (59.7 ps). The same pin read 57.5 ps
in probe W3, whose rounds ran on the route of r20.

Power by load (`scripts/power/run.sh`, build/power/summary.txt of the clean clone), at TT in mode
func with the hand-off SPEF, in mW. The window of each load is the part of its bench run after
reset and configuration: idle 2,002 cycles, quarter load 75,263, full load (the sustained
workload) 43,904.

.. list-table::
   :header-rows: 1

   * - group
     - idle
     - quarter load
     - full load
   * - clock network
     - 1.645
     - 4.004
     - 9.915
   * - registers
     - 0.644
     - 2.587
     - 7.540
   * - combinational
     - 0.085
     - 2.922
     - 11.270
   * - macros (from their models)
     - 4.544
     - 17.357
     - 47.573
   * - standard cells
     - 2.373 (8.3%)
     - 9.513 (33.1%)
     - 28.725
   * - total with sign-off's macro allowance of 43 mW
     - 49.917
     - 69.870
     - 119.298

In the idle run all 16 enable pins of the 13 macros stay low through the window ("no macro
enabled"). The macros' idle figure is their leakage and 2.87 mW of internal power that the
queue SRAM's model gives with its enable low.

Further runs on the same database
---------------------------------

- The deck with two more seeds (`--only drc --seed 2` and `--seed 3`, 3 threads each, each in an
  output folder of its own): PASS, 0 judged markers, 60 of 297 windows each; 257,297 and 258,254
  markers in 19 rules that stock blocks break too (257,104 on the default draw).
- `make port-paths`: every interface passes at SS and FF. Worst setup at SS: region in +50.4 ps
  (rgn_valid), AXI in +25.7 ps (m_axi_rvalid), pooled in +55.4 ps, west in +132.7 ps; worst
  hold at FF: region in +28.5 ps, AXI in +37.2 ps, AXI out +35.3 ps, pooled in +31.0 ps, west in
  +27.2 ps (scan_in[12]), west out +38.8 ps (scan_out[13]).
- `make handoff-compare`: 32 arcs at each of SS and FF. The models' maximum clock-to-output is
  within 1.5 ps of flat timing at both corners. Setup and hold at the inputs agree within 2.8 ps
  except m_axi_rvalid (11.0 / -11.8 ps at SS, 5.1 / -5.2 ps at FF) and m_axi_arready (4.8 / -5.2 ps
  at SS), where the models need more setup and less hold. The minimum clock-to-output is later in
  the models than in flat timing, 13.8 to 21.6 ps at SS and 7.5 to 13.1 ps at FF (pool_valid the
  most at both), as in r17.
- `make ir-maps`: VDD 15.5 mV (2.22%) at u_psum.g_byte[1], VSS 13.5 mV (1.94%) at
  u_psum.g_byte[2]; runs/ir_vdd.png and runs/ir_vss.png. The script stopped first on VSS, since
  it compared the drop from the node file (13.545 mV, 1.935%) with the report's 1.93% at half a
  unit of the report's last digit; it now allows for the rounding of the node file as well
  (096ae42), and still fails on a report altered to 1.92%.
- `make maps`: bank-row density median 0.47, 90th percentile 0.70, highest 0.86; global-route
  usage median 0.25, 90th percentile 0.56, highest 0.95, no cell at 1.0 or over;
  runs/bankrow_density.png and runs/bankrow_congestion.png. The placement and the tree are those
  of r20, so the pictures show the same channels as runs/r15_bank_row.rst describes.
- runs/layout.png is drawn from `final.odb` by `scripts/layout_cells.tcl` and
  `scripts/layout_image.py`.

What stays open
---------------

- The clock pin slew at TT passes by 0.3 ps.
- The clean clone was pulled to later commits during its run, as said above; a `make signoff` of
  one commit from an empty build folder was not run.
- The windows that the three deck draws cover together are not reported.

CI (`.ci/run` on a clean clone of 25e320d, 6 threads, empty home folder) passed in 1,040 s
(17 min 20 s).
