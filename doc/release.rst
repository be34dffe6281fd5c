Release 1.0
===========

Release 1.0 of `sennar_drp` is the hardened block at the commit that this file is part of: the
RTL, the testbench, the constraints of the three modes, the flow scripts that rebuild the routed
database, and the hand-off that `make handoff` builds from it. The routed database and the hand-off
files are not kept in the repository. You rebuild them with `make signoff` and `make handoff`.

Status
------

The closure run signed off with SIGNOFF PASS (runs/r16_closure.rst), with the scripts of commit
3a8b53e. The flow at the commit that this file is part of builds the clock tree of SLVT cells,
routes the ECO in an OpenROAD process of its own and repairs slew on the extraction of that route.
One `make signoff` of commit b5b675d (runs/r20_slew_repair.rst) built every stage and the
hand-off folder and gave SIGNOFF FAIL with only `clocks` failing (12 register clock pins over
60 ps of slew at TT), so it has no signed-off database. `signoff run signoff/sennar_drp.toml
--release` has not been run. This is a release candidate and not release 1.0.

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

These figures come from the sign-off of the closure run (r16).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - SIGNOFF PASS, 28 checks passed
   * - die
     - 324.0 x 81.0 um, 4.00:1, 53.04% utilization
   * - setup slack, SS / TT / FF
     - +13.5 / +162.8 / +239.7 ps
   * - hold slack, SS / TT / FF
     - +24.1 / +18.3 / +9.2 ps
   * - clock skew and mean arrival at SS
     - 57.4 ps, 451 ps
   * - port registers from the mean
     - at most 23.4 ps
   * - clock pin slew at TT
     - 54.9 ps
   * - static drop, VDD / VSS
     - 2.20% / 1.92%
   * - power on the workload at TT
     - 117.2 mW
   * - judged deck markers
     - 0, in 60 of 297 windows
   * - instances without fill, decap and taps
     - 65,377

Known misses and weaknesses
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - the run of b5b675d fails sign-off: 12 register clock pins over 60 ps of slew at TT, worst
       86.7 ps
     - the slew repair's detailed routes left 10 clock nets without wires, which were routed again
       from a new global route (r20); the signal slew misses of r19 are closed
   * - hold +3.3 ps at FF on the run of b5b675d
     - the slew repair speeds up data paths and no hold repair follows it (r20)
   * - latest clock pin 484.7 ps after the clock port at SS on the signed-off database, over the
       project's 450 ps
     - LVT tree; the SLVT tree reads 416.3 ps at SS on the final database of r19, which failed
       sign-off on slew, and 415.1 ps on that of r20, which failed on clock slew
   * - 11,393 hold buffers, 17% of the cells
     - scan hops between clock branches; chain order by clock leaf not done (r16)
   * - deck run on 60 of 297 windows a draw
     - on the database of b5b675d the default draw and seeds 2 and 3 gave 0 judged markers (r20);
       the windows that the three draws cover together are not reported
   * - minimum clock-to-output of the timing models 8 to 13 ps later than flat timing at FF
     - one delay an arc, taken from the late paths (r17)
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
