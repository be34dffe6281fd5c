Release 1.0
===========

Release 1.0 of `sennar_drp` is the hardened block at the commit that this file is part of: the
RTL, the testbench, the constraints of the three modes, the flow scripts that rebuild the routed
database, and the hand-off that `make handoff` builds from it. The routed database and the hand-off
files are not kept in the repository. You rebuild them with `make signoff` and `make handoff`.

Status
------

Release 1.0 is signed off. One `make signoff` in a clean clone, pulled to later commits that
changed only the ECO's repair rounds, the pending list and the drop-map script, built every stage,
the GDS and the hand-off folder, and sign-off on its database gave SIGNOFF PASS with the project's
own scripts passing; `signoff run signoff/sennar_drp.toml --record` wrote runs/signoff.csv from that
database, and `signoff run signoff/sennar_drp.toml --release` passed on it (runs/r21_eco_rounds.rst).

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, one module per file, top `sennar_drp`
     - `rtl/`
   * - self-checking testbench with 12 runs, reference model and cases
     - `tb/`, `model/`, `tests/cases/`
   * - constraints of the modes func, shift and mbist
     - `constraints/`
   * - synthesis, floorplan, scan, power grid, placement, clock tree, routing and ECO stages
     - `flow/`, `Makefile`
   * - sign-off configuration, locked limits and the sign-off record
     - `signoff/`, `runs/signoff.csv`
   * - specification, interface, unit notes, integration notes and design review
     - `doc/`
   * - run table and run records
     - `runs/`
   * - GDS, abstract LEF, netlist, SPEF, one SDC a mode, Liberty at SS, TT and FF
     - `make handoff`, into `build/flow/handoff`

Sign-off figures
----------------

These figures come from the sign-off of the release database (r21).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
   * - die
     - 324.0 x 81.0 um, 4.00:1, 53.04% utilization
   * - setup slack, SS / TT / FF
     - +19.6 / +170.6 / +240.0 ps
   * - hold slack, SS / TT / FF
     - +32.0 / +22.6 / +9.9 ps
   * - clock skew and mean arrival at SS
     - 42.6 ps, 391 ps (latest clock pin 417.6 ps)
   * - port registers from the mean, SS / TT / FF
     - 19.1 / 19.9 / 21.5 ps
   * - clock pin slew at TT
     - 59.7 ps
   * - static drop, VDD / VSS
     - 2.22% / 1.94%
   * - power on the workload at TT
     - 119.2 mW
   * - judged deck markers
     - 0, in 60 of 297 windows, and 0 on seeds 2 and 3
   * - instances without fill, decap, taps and endcaps
     - 64,898

Known misses and weaknesses
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - clock pin slew 59.7 ps at TT, against 60 ps
     - passes with 0.3 ps to spare on clknet_delay_422; the slew repair keeps the cells on clock
       nets and their routes (r21), so a later repair may not move it, but a new route of that net
       may
   * - a clean clone pulled to later commits during the release run
     - the commits changed only the ECO's repair rounds, the pending list and the drop-map
       script; an uninterrupted `make signoff` of one commit from an empty build folder was not run
   * - 10,883 hold buffers, 17% of the cells
     - scan hops between clock branches; chain order by clock leaf not done (r16)
   * - deck run on 60 of 297 windows a draw
     - on the release database the default draw and seeds 2 and 3 gave 0 judged markers (r21);
       the windows that the three draws cover together are not reported
   * - minimum clock-to-output of the timing models 7.5 to 13.1 ps later than flat timing at FF
     - one delay an arc, taken from the late paths (r17, r21)
   * - SRAM timing and power from typical-only views
     - the SRAM models have one typical view, so their paths and power are estimates
   * - mutant 101 survives
     - changes no output, shown by a lockstep simulation (r05)
   * - full-load power without the partial-sum macros' dynamic power
     - the sustained workload has one group in every slice, which by the specification never reads
       or writes these macros (r18); a workload of straddling regions was not measured
   * - the ECO's clock leaf split is timed on estimated wires before hold repair
     - on an earlier database a split copy placed far from its buffer left -24.9 ps of hold at FF
       after extraction; on the signed-off database one split passed
   * - the stuck-bit BIST case covers the offset store only
     - the other SRAM types are not shown to catch a fault
