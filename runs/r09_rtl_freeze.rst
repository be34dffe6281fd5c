RTL freeze and outline
======================

The RTL is frozen at commit a5957ac. The last RTL change was the registered partial-sum read in
commit 1e10025, and no RTL or macro model file has changed since. The first full pass
(r10) called for no RTL change: its misses lie in the clock tree, routing and repair, not in the
logic depth. Later RTL changes need a reason from a report, a review or a failing test, each with
its own run record.

The outline follows from the synthesized area of `make synth` (`build/flow/synth_summary.txt`
and the floorplan stage's log, same commit):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis
     - 51,952 (7,092 flops, 91 clock gates)
   * - standard-cell area, as the floorplan stage reads it
     - 6,781.9 um2
   * - macro area (9 x fakeram_256x64, 3 x fakeregfile_64x64, 1 x fakeram_32x46)
     - 7,090.5 um2
   * - core area at 53% utilization
     - 26,174.4 um2
   * - 4:1 outline of that area
     - 323.6 x 80.9 um
   * - die as built, snapped to whole steps of 4.32 um in height and 0.432 um in width, plus one row at the bottom
     - 320.112 x 82.080 um, 26,274.8 um2
   * - utilization of the built core
     - 52.97%

.. code-block:: text

   cell area 6781.9 um2, macro area 7090.5 um2
   die 320.112 x 82.080 um, core target 26174.4 um2
   floorplan: die 320.112 x 82.080 um, utilization 52.97%

The outline can now join the limits as a goal on `die_area_um2` with a maximum of 26,275 um2, the
built die. The die height of 82.08 um is 304 rows of 0.27 um, and the width is 741 steps of 0.432 um, which
is why the ratio is 3.9:1 rather than exactly 4:1.

Outline made exactly 4:1
------------------------

The specification's outline is a 4:1 rectangle, and the limits now hold it as two goals: a die area
between 25,900 and 26,450 um2 and a width-to-height ratio between 3.96 and 4.04. The 3.90:1 die
above misses the ratio. Its 4.32 um height step was chosen so that rows pair up and the macros keep
their M4 pins on track, but neither needs it. The macros are placed on the 48 nm M4 track grid
below the north edge whatever the die height, and the core keeps an odd number of rows (299 here,
303 before), so the rails and the first row's orientation are as before.

The floorplan stage now takes an even number of 0.27 um rows for the height and four times that
for the width, which is always a whole number of 0.432 um sites. The netlist and its area are the
frozen ones. The bump sources in `signoff/power_sources.toml` were written again from the new die
by the `ir` stage (six bumps per rail per row, as before). Every run from r13 on uses this outline.

.. code-block:: text

   cell area 6781.9 um2, macro area 7090.5 um2
   die 324.000 x 81.000 um (300 rows), core target 26174.4 um2
   bank row from 57.120 to 266.992 um, centre 162.056 um, die centre 162.000 um
   floorplan: die 324.000 x 81.000 um, utilization 53.04%

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - now
   * - die
     - 320.112 x 82.080 um
     - 324.000 x 81.000 um
   * - die area
     - 26,274.8 um2
     - 26,244.0 um2
   * - ratio
     - 3.90
     - 4.00
   * - utilization of the core
     - 52.97%
     - 53.04%

`scripts/check_floorplan.tcl` now holds the ratio to the same 3.96 to 4.04. Run on the old die
(`build/dev3/5_stitch.odb`) it fails that line, and on the new one it passes.
