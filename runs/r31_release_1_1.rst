Release 1.1 release run
=======================

`make signoff THREADS=12` in a clean clone of eb4bb81 with an empty build folder and an empty HOME
(`/var/cache/sennar_drp/r31`, started 19:23:21 UTC). It ran uninterrupted and ended at 20:54:31
UTC after 1 h 31 min 10 s, exit 0. The commit differs from r30's (4e067a5) only in the instance
count script and in runs/signoff.csv, which no stage reads. Its `final.def` has the same SHA-256 as
r30's, so the layout of r30 was built again exactly.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 252 s
   PASS  slack        54 of 54 items passed, 254 s
   PASS  clocks       15 of 15 items passed, 742 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7802.7 wire_length_um=3.4757e+05 power_mw=115.59 period_ns=0.938 setup_slack_ns=0.023858 hold_slack_ns=0.008073 ...
   SIGNOFF PASS sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stage times: synthesis 102 s, placement 331 s, clock tree 200 s, routing 951 s, the ECO stage with
its route and two repair rounds 1,542 s, the hand-off views 4 min 16 s, sign-off 13 min 10 s.

The project's scripts
---------------------

.. code-block:: text

   RESET_X PASS
   SLVT 6101 of 55393 instances, 11.0% (limit 32%)
   gated flops 6641 of 7092, 93.6% (at least 90%)
   SCAN_SHIFT PASS
   idle/full standard-cell power 7.1% (1.790 of 25.356 mW), limit 15%, pass
   quarter/full standard-cell power 32.2% (8.160 of 25.356 mW), limit 40%, pass
   POWER PASS
   STRADDLE PASS
   ok   skew at the slow corner: 59.2 ps, at most 60.0 ps
   ok   insertion at the slow corner: 425.8 ps, at most 450.0 ps
   ok   clock pin slew at the typical corner: 51.1 ps, at most 60.0 ps
   count_instances: every instance classed

The floorplan, macro, pin, layer and chain checks on `final.odb` all printed `ok`.

On the same database
--------------------

* `signoff run signoff/sennar_drp.toml --record --out build/signoff/record`: `SIGNOFF PASS sennar_drp: 28 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults, record`. The runs/signoff.csv that it
  wrote is the committed file of eb4bb81, unchanged (`git status` clean).
* `signoff run signoff/sennar_drp.toml --release --out build/signoff/release`: `SIGNOFF PASS sennar_drp: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults`, with nothing pending.
* `make handoff-compare`: `compare ss: PASS` and `compare ff: PASS`, 44 arcs each no more
  optimistic than flat timing within 1.0 ps.
* `signoff run --only drc --seed 2` and `--seed 3`, each with its own `--out`: `PASS  drc  3 of 3 items
  passed` on both, 0 judged markers. `scripts/drc_windows.py` on the three draws: `together: 128
  distinct windows of 297 (43.1%) in 3 draws`.
* `make ir-maps`: VDD 15.34 mV (2.19%) at u_psum.g_byte[1], VSS 13.38 mV (1.91%) at
  u_psum.g_byte[2]; runs/ir_vdd.png and runs/ir_vss.png.
* `make maps`: bank-row density median 0.47, 90th percentile 0.70, highest 0.86; global-route
  usage median 0.25, 90th percentile 0.56, highest 0.93; runs/bankrow_density.png and
  runs/bankrow_congestion.png.
* `make port-paths`: every interface passes at SS and FF with no failing path; the smallest
  slacks are setup 29.0 ps at SS from `pool_ready` and hold 16.2 ps at FF from `rgn_data[25]`.
* runs/layout.png is drawn from `final.odb` by `scripts/layout_cells.tcl` and
  `scripts/layout_image.py`.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target of 1.1
     - 1.0 (r21)
     - 1.1 (r31)
   * - hold buffers (`scripts/count_instances.tcl`)
     - at most 3,000
     - 10,883
     - 1,249 (867 clock tree, 280 routing, 102 ECO stage and rounds)
   * - instances without fill, decap, taps and endcaps
     - at most 57,000
     - 64,898
     - 55,406
   * - standard-cell power at full load, TT (`scripts/power/run.sh`)
     - at most 27.3 mW
     - 28.73 mW
     - 25.36 mW (clock network 7.53, registers 7.67, logic 10.16)
   * - idle, quarter load
     - 15%, 40% of full load
     - 8.3%, 33.1%
     - 7.1%, 32.2%
   * - straddling load, standard cells
     -
     - 19.13 mW
     - 16.26 mW
   * - setup at SS, hold at FF, every mode (sign-off)
     - +15 ps, +5 ps
     - +19.6, +9.9 ps
     - +23.9, +8.1 ps
   * - insertion and skew at SS (`scripts/clock_report.tcl`)
     - 450 ps, 60 ps
     - 374.9 to 417.6 ps, 42.6 ps
     - 366.6 to 425.8 ps, 59.2 ps
   * - worst clock pin slew, TT / FF
     - 57 ps
     - 59.7 / 59.9 ps
     - 51.1 / 51.1 ps
   * - port registers from the mean, SS / TT / FF (sign-off)
     - 46.9 ps
     - 19.1 / 19.9 / 21.5 ps
     - 29.9 / 29.7 / 30.9 ps
   * - SLVT share, gated flops
     - 32%, 90%
     - 9.5%, 93.6%
     - 11.0%, 93.6%
   * - static drop VDD / VSS (sign-off)
     - 2.4%
     - 2.22% / 1.94%
     - 2.19% / 1.91%
   * - cell area, wire length (sign-off)
     -
     - 8,544.2 um2, 356,110 um
     - 7,802.7 um2, 347,573 um
   * - power on the workload at TT (sign-off)
     -
     - 119.2 mW
     - 115.6 mW

The skew target passes by 0.8 ps. The latest clock pin at SS (425.8 ps) is the port register
`u_packer.u_pool_slice.out_data[55]`, which sign-off's `clocks` check names as the one farthest from
the mean at every corner. The split leaf `clknet_4_13` is now fed by `clkslew_delay_0`, a copy of
its delay cell, and no longer sets the latest pin (450.1 ps in r29). The port registers lie further
from the mean than in 1.0, within sign-off's 5% of the period.

What stays open
---------------

* The worst clock pin slew at SS, 64.9 ps on the rclk pin of u_psum.g_byte[0], has no target.
* No repair round met DRT-1231 in this run, so its cause (r25, r29) stays unknown; the full route
  that answers it was not exercised here.
* SRAM timing and power rest on typical-only models, so their paths, the power figures and the
  drop are estimates.
