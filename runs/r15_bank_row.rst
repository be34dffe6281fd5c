Bank row: placement density and global-route usage
==================================================

The eight 256x64 banks stand along the north edge in four pairs. The banks of a pair face each
other across a 16 um channel (12 um placeable inside the 2 um halos), and the pairs are 4 um
apart. The design review asks whether these channels are wide enough for the bank-to-lane
crossbar and the fill path from the south edge. The pictures below are of the closure run on the
4:1 outline (`build/c4`, commit a3eb704), drawn by `make maps`: `scripts/density_maps.tcl`
writes the grids and `scripts/density_image.py` draws the window from x 45 to 280 um and y 28 um
to the north edge.

.. code-block:: text

   density_maps: 56147 cells, 7454.8 um2, in 162 x 41 bins of 2.0 um
   density_maps: M3 demand 176074, capacity 524710 counted; 176075 and 515723 in the router's report
   density_maps: 568 x 142 gcells
   density_image: density in window, 1711 boxes, median 0.47, p90 0.70, max 0.86, 0 at 1.0 or over
   density_image: congestion in window, 38316 boxes, median 0.25, p90 0.56, max 1.00, 1 at 1.0 or over

Placement density of `5_place.odb` (cell area over bin area, 2 um bins, steps of 0.1 from light
blue to dark red, macros grey):

.. image:: bankrow_density.png

Global-route usage of `6_cts.odb` routed with the routing stage's settings (demand over capacity
of M2 to M7 per gcell, same colours, macros framed):

.. image:: bankrow_congestion.png

The placer fills the strip under the row and the lower part of each channel, and leaves the gaps
between pairs empty. Two of the four channels are filled to the north edge, the other two about
halfway. Routing is heaviest under the middle of the row and in the channels of the two middle
pairs. One gcell of the window
reaches full use and the global route has no overflow, so the channel width holds at this
utilization. The counted demand matches the router's own report to within one edge per layer,
and the capacity to within 2%, which the script checks.

Not checked: the usage after detailed routing, and the channels at a higher utilization.
