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
